`timescale 1ns/1ps

module bist_netlist_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tclk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [3:0]   scan_phase_clk;

  lze dut (.*);

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  // wrapper instances in BIST_STATUS bit order
  localparam string MACROS [12] = '{"u_history0", "u_history1", "u_history2", "u_history3", "u_heads", "u_chain0",
                                    "u_chain1", "u_literal0", "u_literal1", "u_probs0", "u_probs1", "u_output_fifo"};

  logic [31:0] read_data;
  logic [11:0] expected;
  string       target;
  int          polls;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= 4'hF;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    for (int cycles = 0; cycles < 100 && apb_pready !== 1'b1; cycles++) begin
      @(posedge pclk);
    end
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    expected = '0;
    if ($value$plusargs("fault=%s", target)) begin
      lze_sram_fault_pkg::fault_macro = target;
      lze_sram_fault_pkg::fault_address = 37;
      lze_sram_fault_pkg::fault_bit = 5;
      lze_sram_fault_pkg::fault_value = 1'b1;
      foreach (MACROS[index]) begin
        if (MACROS[index] == target) begin
          expected[index] = 1'b1;
        end
      end
    end else begin
      target = "none";
    end

    repeat (6) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // one background, then start
    apb_access(1'b1, 12'h008, 32'h2);
    apb_access(1'b1, 12'h008, 32'h3);

    polls = 0;
    do begin
      repeat (50) @(posedge pclk);
      apb_access(1'b0, 12'h00C, 32'h0);
      polls++;
    end while (read_data[16] !== 1'b1 && polls < 100);

    $display("fault %0s: BIST_STATUS %h after %0d polls, fail flags %b, expected %b", target, read_data, polls,
             read_data[11:0], expected);
    // bit 18 is the OR of the flags from interface revision 1.2 on
    if (read_data[16] === 1'b1 && read_data[17] === 1'b0 && read_data[11:0] === expected
        && read_data[18] === |expected) begin
      $display("BIST NETLIST PASS");
    end else begin
      $display("BIST NETLIST FAIL");
    end
    $finish;
  end

endmodule
