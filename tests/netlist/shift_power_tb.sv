`timescale 1ns/1ps

module shift_power_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 1.25;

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
  logic         m_axis_tready = 1'b0;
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

  int longest;
  int start;
  int window;
  int seed;
  string dump_file;
  int phase_pulses [4];
  int scan_out_toggles;
  logic [15:0] previous_out;
  logic window_end = 1'b0;

  // The pulse sits in the middle of its period and the scan inputs change after its fall, so a
  // window that starts and ends on period boundaries holds every edge of its pulses.
  task automatic pulse(int next_group);
    #(HALF_PERIOD / 2);
    tclk = 1'b1;
    #0.3;
    foreach (phase_pulses[group]) begin
      phase_pulses[group] += int'(scan_phase_clk[group]);
    end
    #(HALF_PERIOD - 0.3);
    tclk = 1'b0;
    if (next_group >= 0) begin
      for (int chain = 4 * next_group; chain < 4 * next_group + 4; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
    end
    #(HALF_PERIOD / 2);
  endtask

  task automatic shift(int group_pulses);
    for (int number = 0; number < 4 * group_pulses; number++) begin
      pulse((number + 1) % 4);
      scan_out_toggles += $countones(scan_out ^ previous_out);
      previous_out = scan_out;
    end
  endtask

  initial begin
    #1000000;
    $display("ERROR: watchdog");
    $display("SHIFT POWER SIMULATION FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    if (!$value$plusargs("start=%d", start)) begin
      start = longest + 16;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 256;
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "shift.vcd";
    end
    #5;

    // test entry, with both resets held and the functional clocks stopped
    pulse(-1);
    #2 test_mode = 1'b1;
    #2 scan_en = 1'b1;
    #2;

    // fill every chain with random data
    for (int chain = 0; chain < 4; chain++) begin
      scan_in[chain] = 1'($urandom);
    end
    previous_out = scan_out;
    shift(start);

    // steady window
    phase_pulses = '{0, 0, 0, 0};
    scan_out_toggles = 0;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    shift(window);

    // The last edge comes a quarter period before the window ends, so a marker dates the end.
    window_end = 1'b1;
    $dumpflush;

    $display("window from group pulse %0d for %0d group pulses (%0d tclk pulses at %.2f ns), from %.1f ns to %.1f ns",
             start, window, 4 * window, 2 * HALF_PERIOD, $realtime - 4 * window * 2 * HALF_PERIOD, $realtime);
    $display("phase pulses %0d %0d %0d %0d, scan_out toggles %0d", phase_pulses[0], phase_pulses[1],
             phase_pulses[2], phase_pulses[3], scan_out_toggles);
    if (phase_pulses[0] == window && phase_pulses[1] == window && phase_pulses[2] == window &&
        phase_pulses[3] == window && scan_out_toggles > 0) begin
      $display("SHIFT POWER SIMULATION PASS");
    end else begin
      $display("SHIFT POWER SIMULATION FAIL");
    end
    $finish;
  end

endmodule
