module lze_apb_engine #(
  parameter int MACROS = 12
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              request,
  input  logic [2:0]        request_index,
  input  logic              request_one_background,
  output logic              acknowledge,
  output logic [31:0]       response,

  input  logic              front_idle,
  input  logic              front_held,
  input  logic              back_idle,
  input  logic              block_received,
  input  logic              block_sent,
  input  logic [3:0]        bytes_sent,

  output logic              bist_start,
  output logic              bist_one_background,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] BIST_CONTROL = 3'd2;
  localparam logic [2:0] BIST_STATUS = 3'd3;
  localparam logic [2:0] BLOCKS_IN = 3'd4;
  localparam logic [2:0] BLOCKS_OUT = 3'd5;
  localparam logic [2:0] BYTES_OUT = 3'd6;

  logic        request_synced;
  logic [4:0]  holdoff;
  logic        serve;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic [31:0] bytes_out;
  logic [31:0] selected;

  lze_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // request service
  // After a reset no request is served for 32 cycles. An acknowledge that the reset cut short may
  // still be seen high on pclk for up to three pclk cycles, and the response must not change while
  // it can be sampled.
  assign serve = request_synced && !acknowledge && (holdoff == 5'd31);

  always_comb begin
    case (request_index)
      STATUS: selected = {29'd0, bist_done, bist_running, !(front_idle && back_idle) || front_held};
      BIST_STATUS: selected = {13'd0, |bist_fail, bist_running, bist_done, {(16 - MACROS){1'b0}}, bist_fail};
      BLOCKS_IN: selected = blocks_in;
      BLOCKS_OUT: selected = blocks_out;
      BYTES_OUT: selected = bytes_out;
      default: selected = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= 5'd0;
      acknowledge <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (holdoff != 5'd31) begin
        holdoff <= holdoff + 5'd1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      bist_start <= serve && (request_index == BIST_CONTROL);
    end
  end

  // held across reset, so that a response being sampled on pclk stays put
  always_ff @(posedge clk) begin
    if (serve) begin
      response <= selected;
      bist_one_background <= request_one_background;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      blocks_in <= 32'd0;
      blocks_out <= 32'd0;
      bytes_out <= 32'd0;
    end else begin
      blocks_in <= blocks_in + 32'(block_received);
      blocks_out <= blocks_out + 32'(block_sent);
      bytes_out <= bytes_out + 32'(bytes_sent);
    end
  end

endmodule
