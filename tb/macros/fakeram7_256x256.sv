module fakeram7_256x256 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];
  string       wrapper;

  initial wrapper = lze_sram_fault_pkg::wrapper_of($sformatf("%m"));

  // read data holds outside read cycles, and a write leaves it alone
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= 256'(lze_sram_fault_pkg::write_word(wrapper, int'(addr_in), 256'(memory[addr_in]),
                                                              256'(wd_in)));
    end
    if (ce_in && !we_in) begin
      rd_out <= 256'(lze_sram_fault_pkg::read_word(wrapper, int'(addr_in), 256'(memory[addr_in])));
    end
  end

endmodule
