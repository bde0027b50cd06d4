module lze_apb #(
  parameter int MACROS = 12
) (
  input  logic              pclk,
  input  logic              preset,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pstrb,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  input  logic              clk,
  input  logic              reset,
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

  localparam logic [31:0] IDENTIFIER = 32'h4C5A_4502;

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] BIST_CONTROL = 3'd2;
  localparam logic [2:0] SCRATCH = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_RELEASE,
    WAIT_ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request;
  logic [2:0]  request_index;
  logic        request_one_background;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [31:0] response;
  logic        one_background;
  logic [31:0] scratch;

  logic        access_start;
  logic        access_end;
  logic        mapped;
  logic [2:0]  index;
  logic        local_register;
  logic        writable;
  logic        start_write;
  logic        new_one_background;
  logic [31:0] local_data;

  // decode
  // A transfer starts in its setup cycle, or in its access cycle when it began while the pclk
  // domain was still in reset. Unaligned offsets are unmapped.
  assign access_start = apb_psel && (state == IDLE) && !apb_pready;
  assign access_end = apb_psel && apb_penable && apb_pready;
  assign mapped = (apb_paddr[11:5] == 7'd0) && (apb_paddr[1:0] == 2'd0);
  assign index = apb_paddr[4:2];
  assign local_register = (index == ID) || (index == BIST_CONTROL) || (index == SCRATCH);
  assign writable = (index == BIST_CONTROL) || (index == SCRATCH);
  assign start_write = apb_pwrite && (index == BIST_CONTROL) && apb_pstrb[0] && apb_pwdata[0];
  assign new_one_background = apb_pstrb[0] ? apb_pwdata[1] : one_background;

  always_comb begin
    case (index)
      ID: local_data = IDENTIFIER;
      BIST_CONTROL: local_data = {30'd0, one_background, 1'b0};
      SCRATCH: local_data = scratch;
      default: local_data = 32'd0;
    endcase
  end

  // transfer control
  always_ff @(posedge pclk) begin
    if (preset) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      if (access_end) begin
        apb_pready <= 1'b0;
        apb_prdata <= 32'd0;
        apb_pslverr <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (access_start) begin
            if (!mapped) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (apb_pwrite && !writable) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (apb_pwrite && !start_write) begin
              apb_pready <= 1'b1;
            end else if (!apb_pwrite && local_register) begin
              apb_pready <= 1'b1;
              apb_prdata <= local_data;
            end else begin
              state <= WAIT_RELEASE;
            end
          end
        end

        // the previous acknowledge must be low before a new request rises
        WAIT_RELEASE: begin
          if (!acknowledge_synced) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_synced) begin
            state <= IDLE;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= apb_pwrite ? 32'd0 : response;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request payload
  // Held across a pclk reset, so that the clk side never samples it while it moves.
  always_ff @(posedge pclk) begin
    if (state == IDLE && access_start) begin
      request_index <= index;
      request_one_background <= new_one_background;
    end
  end

  // local registers
  always_ff @(posedge pclk) begin
    if (preset) begin
      one_background <= 1'b0;
      scratch <= 32'd0;
    end else if (access_end && apb_pwrite && mapped) begin
      if (index == BIST_CONTROL && apb_pstrb[0]) begin
        one_background <= apb_pwdata[1];
      end
      if (index == SCRATCH) begin
        for (int b = 0; b < 4; b++) begin
          if (apb_pstrb[b]) begin
            scratch[8*b +: 8] <= apb_pwdata[8*b +: 8];
          end
        end
      end
    end
  end

  lze_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  lze_apb_engine #(
    .MACROS (MACROS)
  ) u_engine (
    .clk                    (clk),
    .reset                  (reset),
    .request                (request),
    .request_index          (request_index),
    .request_one_background (request_one_background),
    .acknowledge            (acknowledge),
    .response               (response),
    .front_idle             (front_idle),
    .front_held             (front_held),
    .back_idle              (back_idle),
    .block_received         (block_received),
    .block_sent             (block_sent),
    .bytes_sent             (bytes_sent),
    .bist_start             (bist_start),
    .bist_one_background    (bist_one_background),
    .bist_running           (bist_running),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail)
  );

endmodule
