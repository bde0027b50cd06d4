module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  string       wrapper;

  initial wrapper = lze_sram_fault_pkg::wrapper_of($sformatf("%m"));

  // a read and a write of one address on one edge return the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(lze_sram_fault_pkg::read_word(wrapper, int'(raddr_in), 256'(memory[raddr_in])));
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= 64'(lze_sram_fault_pkg::write_word(wrapper, int'(waddr_in), 256'(memory[waddr_in]),
                                 256'((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in))));
    end
  end

endmodule
