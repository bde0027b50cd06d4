`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"
  `include "counter.svh"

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

  `include "memories.svh"

  int errors = 0;
  int start_phase;
  int longest;
  int shortest;
  int group_pulses;
  bit skip_clear;
  logic [15:0] previous_out;
  logic expected;
  bit pattern [16][];
  bit observed [16][];
  int chain_errors [16];
  int enable_samples = 0;
  int enable_highs = 0;
  bit shifting = 1'b0;

  task automatic error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // every macro stays disabled in shift
  task automatic check_enables(string moment);
    if (shifting) begin
      enable_samples++;
      foreach (MEMORY_ENABLE_NAME[index]) begin
        if (memory_enable[index] !== 1'b0) begin
          enable_highs++;
          error($sformatf("%s: %s is %b in shift", moment, MEMORY_ENABLE_NAME[index], memory_enable[index]));
        end
      end
    end
  endtask

  // An enable that rises between the samples is caught here. Only its own changes are watched,
  // since on the edge of scan_en the enables fall in the same time step.
  always @(memory_enable) begin
    check_enables("change");
  end

  task automatic pulse(int number);
    check_enables($sformatf("before pulse %0d", number));
    tclk = 1'b1;
    #0.3;
    check_enables($sformatf("after pulse %0d", number));
    if (test_mode && scan_phase_clk != 4'(1 << (number % 4))) begin
      error($sformatf("pulse %0d reached phases %b", number, scan_phase_clk));
    end
    if (!test_mode && scan_phase_clk != 4'b0) begin
      error($sformatf("pulse with test_mode low reached phases %b", scan_phase_clk));
    end
    #(HALF_PERIOD - 0.3);
    tclk = 1'b0;
    #HALF_PERIOD;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #100000;
    $display("ERROR: watchdog");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("start=%d", start_phase)) begin
      start_phase = 0;
    end
    skip_clear = $test$plusargs("skip_clear");

    // power-up state of the phase counter
    // The flops store the counter inverted on QN, so QN is set to the inverse of each bit.
    `COUNTER_BIT0 = ~start_phase[0];
    `COUNTER_BIT1 = ~start_phase[1];

    longest = 0;
    shortest = 1 << 30;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
    end
    group_pulses = 2 * longest + 16;
    foreach (pattern[chain]) begin
      pattern[chain] = new[group_pulses];
      observed[chain] = new[group_pulses];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
    #5;

    // test entry
    if (!skip_clear) begin
      pulse(0);
    end
    #2 test_mode = 1'b1;
    #2 scan_en = 1'b1;
    #0.1 shifting = 1'b1;
    check_enables("start of shift");
    #1.9;

    // shift
    // Bit k of chain c enters at pulse 4k + c/4. After pulse 4j + c/4 the chain output holds bit
    // j - length + 1, inverted once for each flop, since SDFH has only QN.
    previous_out = scan_out;
    for (int number = 0; number < 4 * group_pulses; number++) begin
      int group;
      int step;

      group = number % 4;
      step = number / 4;

      // The other groups' scan inputs take random bits on every pulse, so a flop that takes its
      // scan input on another group's phase loses the pattern, at the head of a chain too.
      for (int chain = 0; chain < 16; chain++) begin
        scan_in[chain] = chain / 4 == group ? pattern[chain][step] : 1'($urandom);
      end
      pulse(number);

      for (int chain = 0; chain < 16; chain++) begin
        if (chain / 4 != group && scan_out[chain] != previous_out[chain]) begin
          error($sformatf("scan_out[%0d] of group %0d changed after pulse %0d of phase %0d", chain, chain / 4, number, group));
        end
      end
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        observed[chain][step] = scan_out[chain];
        if (step >= CHAIN_LENGTH[chain] - 1) begin
          expected = pattern[chain][step - CHAIN_LENGTH[chain] + 1] ^ 1'(CHAIN_LENGTH[chain] % 2);
          if (scan_out[chain] !== expected) begin
            chain_errors[chain]++;
            error($sformatf("chain %0d, group pulse %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected));
          end
        end
      end
      previous_out = scan_out;
    end

    // length that the output of a failing chain fits
    foreach (chain_errors[chain]) begin
      if (chain_errors[chain] > 0) begin
        for (int length = 1; length < group_pulses - 8; length++) begin
          int mismatches [2];

          mismatches = '{0, 0};
          for (int step = length - 1; step < group_pulses; step++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
              mismatches[polarity] += int'(observed[chain][step] != (pattern[chain][step - length + 1] ^ 1'(polarity)));
            end
          end
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (mismatches[polarity] == 0) begin
              $display("chain %0d: %0d mismatches, its output fits a chain of %0d flops with %0s polarity, not %0d", chain,
                       chain_errors[chain], length, polarity ? "inverted" : "true", CHAIN_LENGTH[chain]);
            end
          end
        end
      end
    end

    check_enables("end of shift");
    $display("memory enables: %0d of them sampled %0d times in shift, %0d found high", MEMORY_ENABLES,
             enable_samples, enable_highs);
    $display("start phase %0d, %0s clearing pulse: %0d tclk pulses, chains of %0d to %0d flops, %0d errors",
             start_phase, skip_clear ? "without" : "with", 4 * group_pulses, shortest,
             longest, errors);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
