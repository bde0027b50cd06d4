`timescale 1ns/1ps

module lze_tb;

  // two synchroniser flops, then the register that takes the synchronous reset
  localparam int RESET_LATENCY = 3;

  localparam int WATCHDOG_CYCLES = 50000;
  localparam longint RUN_LIMIT_CYCLES = 3000000;
  localparam int APB_WAIT_LIMIT = 4000;
  localparam int IN_DEPTH = 4096;
  localparam int OUT_DEPTH = 8192;
  localparam int REPORT_LIMIT = 12;
  localparam int HEAD_CLEAR_CYCLES = 400;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h00C;
  localparam logic [11:0] REG_BLOCKS_IN = 12'h010;
  localparam logic [11:0] REG_BLOCKS_OUT = 12'h014;
  localparam logic [11:0] REG_BYTES_OUT = 12'h018;
  localparam logic [11:0] REG_SCRATCH = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4C5A4502;
  localparam logic [31:0] BIST_START = 32'h1;
  localparam logic [31:0] BIST_ONE_BACKGROUND = 32'h2;
  localparam int BIST_DONE = 16;
  localparam int BIST_RUNNING = 17;
  localparam int BIST_FAIL = 18;

  // ten operations on each of 2048 addresses, and nine passes unless one background is set
  localparam int BIST_PASS_CYCLES = 10 * 2048;
  localparam int BIST_PASSES = 9;
  localparam int BIST_WAIT_LIMIT = 12 * BIST_PASS_CYCLES;

  // running lasts 6 cycles and 20,484 a pass, and s_axis_tready is low 257 or 258 cycles longer
  localparam int BIST_START_CYCLES = 6;
  localparam int BIST_DRAINED_PASS_CYCLES = BIST_PASS_CYCLES + 4;
  localparam int BIST_READY_EXTRA_CYCLES = 257;

  localparam int MACROS = 12;

  // in BIST status bit order
  string macro_names [MACROS] = '{
    "u_history0", "u_history1", "u_history2", "u_history3", "u_heads", "u_chain0", "u_chain1",
    "u_literal0", "u_literal1", "u_probs0", "u_probs1", "u_output_fifo"
  };
  int macro_depths [MACROS] = '{256, 256, 256, 256, 256, 2048, 2048, 256, 256, 256, 256, 64};
  int macro_widths [MACROS] = '{64, 64, 64, 64, 64, 39, 39, 256, 256, 64, 64, 64};

  string test_name = "";
  string case_directory = "tests/cases/";
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  int progress = 0;

  // clocks
  real clk_period = 1.25;
  real pclk_period = 10.0;
  real tclk_period = 2.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tclk = 1'b0;
  bit tclk_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.25;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk is offset by 0.3 ns so that its edges never meet those of clk
  initial begin
    #0.3;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // tclk is parked low unless a run asks for it
  initial begin
    forever begin
      wait (tclk_running || tclk);
      #(tclk_period / 2.0);
      tclk = ~tclk;
    end
  end

  // device under test
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0] scan_phase_clk;

  lze dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tclk(tclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase_clk(scan_phase_clk)
  );

  // reporting
  task automatic error(input string message);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
    if (errors == REPORT_LIMIT) begin
      $display("further errors are counted only");
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("run %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // the caller is held here, because $finish takes effect only at the end of the time step
  task automatic fatal(input string message);
    error(message);
    finish_run();
    forever @(posedge clk);
  endtask

  // case files
  logic [131:0] in_file [IN_DEPTH];
  logic [75:0] out_file [OUT_DEPTH];

  logic [128:0] source_queue [$];
  logic [72:0] expected_queue [$];
  int loaded_block_bytes [$];
  longint block_end_cycle [$];

  task automatic load_case(input string name, input int first_block = 0, input int block_count = -1);
    string in_path;
    string out_path;
    int block;
    int beat_in_block;
    int bytes;
    int in_blocks;
    int out_blocks;
    bit selected;
    bit last;

    in_path = {case_directory, name, ".in.hex"};
    out_path = {case_directory, name, ".out.hex"};

    foreach (in_file[i]) in_file[i] = '0;
    foreach (out_file[i]) out_file[i] = '0;
    $readmemh(in_path, in_file);
    $readmemh(out_path, out_file);

    // a block also ends at its 512th beat
    block = 0;
    beat_in_block = 0;
    bytes = 0;
    for (int i = 0; i < IN_DEPTH; i++) begin
      if (in_file[i][131:128] != 4'h2 && in_file[i][131:128] != 4'h3) begin
        break;
      end
      selected = block >= first_block && (block_count < 0 || block < first_block + block_count);
      last = in_file[i][131:128] == 4'h3 || beat_in_block == 511;
      if (selected) begin
        source_queue.push_back({in_file[i][128], in_file[i][127:0]});
      end
      bytes += 16;
      beat_in_block++;
      if (last) begin
        if (selected) begin
          loaded_block_bytes.push_back(bytes);
        end
        block++;
        beat_in_block = 0;
        bytes = 0;
      end
    end
    in_blocks = block;
    if (beat_in_block != 0) begin
      fatal($sformatf("%s ends inside a block", in_path));
    end

    block = 0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_file[i][75:72] != 4'h2 && out_file[i][75:72] != 4'h3) begin
        break;
      end
      selected = block >= first_block && (block_count < 0 || block < first_block + block_count);
      if (selected) begin
        expected_queue.push_back({out_file[i][72], out_file[i][71:0]});
      end
      if (out_file[i][72]) begin
        block++;
      end
    end
    out_blocks = block;

    if (in_blocks != out_blocks || in_blocks == 0) begin
      fatal($sformatf("case %s has %0d input and %0d output blocks", name, in_blocks, out_blocks));
    end
    if (block_count > 0 && first_block + block_count > in_blocks) begin
      fatal($sformatf("case %s has only %0d blocks", name, in_blocks));
    end
  endtask

  // clk domain reset check
  // A scan shift can leave any value in the port registers, so the check stops as soon as test_mode rises
  // and starts again once the held reset has acted after it.
  bit [7:0] clk_reset_history = '1;
  int clk_reset_checks = 0;

  always @(posedge clk) begin
    cycle++;
    if (!test_mode && !clk_reset_history[RESET_LATENCY - 1]) begin
      clk_reset_checks++;
      if (s_axis_tready) begin
        error("s_axis_tready high while the clk domain is in reset");
      end
      if (m_axis_tvalid || m_axis_tlast || m_axis_tkeep != '0 || m_axis_tdata != '0) begin
        error("m_axis not low while the clk domain is in reset");
      end
    end
    clk_reset_history = {clk_reset_history[6:0], rst_n || test_mode};
  end

  // longest stretch of s_axis_tready low, which times a BIST run at the port
  int ready_low_cycles = 0;
  int ready_low_longest = 0;

  always @(posedge clk) begin
    if (s_axis_tready) begin
      ready_low_cycles = 0;
    end else begin
      ready_low_cycles++;
      if (ready_low_cycles > ready_low_longest) begin
        ready_low_longest = ready_low_cycles;
      end
    end
  end

  // watchdog
  int watched_progress = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (progress != watched_progress) begin
      watched_progress = progress;
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fatal($sformatf("watchdog: no transfer for %0d cycles, %0d beats and %0d words outstanding",
                      WATCHDOG_CYCLES, source_queue.size(), expected_queue.size()));
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      fatal("run exceeds its cycle limit");
    end
  end

  // stream source, reset with rst_n as the stream's ARESETn
  bit source_reset = 1'b1;
  bit source_presenting = 1'b0;
  int source_gap_percent = 0;
  int source_stall_permille = 0;
  int source_stall_max = 0;
  int source_stall = 0;
  int source_beat_in_block = 0;
  int source_beats = 0;
  int source_blocks = 0;
  int cycles_since_release = 0;
  bit first_beat_pending = 1'b1;
  bit new_block_forbidden = 1'b0;
  longint source_accept_cycle [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      source_reset = 1'b1;
      source_presenting = 1'b0;
      source_queue.delete();
      source_beat_in_block = 0;
      source_beats = 0;
      source_blocks = 0;
      cycles_since_release = 0;
      first_beat_pending = 1'b1;
      source_accept_cycle.delete();
    end else begin
      source_reset = 1'b0;
      cycles_since_release++;
      if (s_axis_tvalid && s_axis_tready) begin
        // edge 1 samples the release, and the head table clear takes 256 cycles from edge 3
        if (first_beat_pending && cycles_since_release < RESET_LATENCY + 256) begin
          error($sformatf("first beat accepted %0d cycles after the reset ends", cycles_since_release));
        end
        first_beat_pending = 1'b0;
        if (new_block_forbidden && source_beat_in_block == 0) begin
          error("a new block starts while BIST is pending or running");
        end
        if (!source_presenting || source_queue.size() == 0) begin
          error("s_axis handshake without a beat");
        end else begin
          void'(source_queue.pop_front());
        end
        source_presenting = 1'b0;
        source_accept_cycle.push_back(cycle);
        source_beats++;
        progress++;
        if (s_axis_tlast || source_beat_in_block == 511) begin
          source_blocks++;
          source_beat_in_block = 0;
        end else begin
          source_beat_in_block++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (source_reset) begin
      s_axis_tvalid = 1'b0;
    end else if (!source_presenting) begin
      if (source_stall > 0) begin
        source_stall--;
      end else if (source_stall_max > 0 && $urandom_range(999) < source_stall_permille) begin
        source_stall = $urandom_range(source_stall_max, 1);
      end
      if (source_queue.size() != 0 && source_stall == 0 && $urandom_range(99) >= source_gap_percent) begin
        {s_axis_tlast, s_axis_tdata} = source_queue[0];
        s_axis_tvalid = 1'b1;
        source_presenting = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_axis_tlast = 1'($urandom);
    end
  end

  // stream sink, reset with rst_n
  bit sink_reset = 1'b1;
  bit sink_hold = 1'b0;
  bit sink_single = 1'b0;
  int sink_gap_percent = 0;
  int sink_stall_permille = 0;
  int sink_stall_max = 0;
  int sink_stall = 0;
  bit sink_waiting = 1'b0;
  logic [72:0] sink_waiting_word = '0;
  int sink_block = 0;
  int sink_word = 0;
  int sink_words = 0;
  int sink_blocks = 0;
  longint sink_bytes = 0;

  function automatic int kept_bytes(input logic [7:0] keep);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(keep[i]);
    end
    return count;
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[8 * i +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  task automatic check_word(input logic [72:0] got);
    logic [72:0] expected;
    logic [63:0] mask;

    if (expected_queue.size() == 0) begin
      error($sformatf("unexpected output word after block %0d: last %b keep %02x data %016x",
                      sink_block - 1, got[72], got[71:64], got[63:0]));
      return;
    end
    expected = expected_queue.pop_front();

    mask = keep_mask(expected[71:64]);
    if (got[72:64] != expected[72:64] || (got[63:0] & mask) != (expected[63:0] & mask) || (got[63:0] & ~mask) != '0) begin
      error($sformatf("mismatch in block %0d word %0d: expected last %b keep %02x data %016x, got last %b keep %02x data %016x",
                      sink_block, sink_word, expected[72], expected[71:64], expected[63:0],
                      got[72], got[71:64], got[63:0]));
    end
    if (expected[72]) begin
      sink_block++;
      sink_word = 0;
    end else begin
      sink_word++;
    end
  endtask

  task automatic discard_expected();
    while (expected_queue.size() != 0) begin
      if (expected_queue.pop_front() >> 72 != 0) begin
        sink_block++;
      end
    end
    sink_word = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      sink_reset = 1'b1;
      sink_waiting = 1'b0;
      discard_expected();
      sink_words = 0;
      sink_blocks = 0;
      sink_bytes = 0;
    end else begin
      sink_reset = 1'b0;
      if (sink_waiting && (!m_axis_tvalid || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} != sink_waiting_word)) begin
        error("m_axis changed while its transfer was stalled");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_word({m_axis_tlast, m_axis_tkeep, m_axis_tdata});
        sink_words++;
        sink_bytes += longint'(kept_bytes(m_axis_tkeep));
        progress++;
        if (m_axis_tlast) begin
          sink_blocks++;
          block_end_cycle.push_back(cycle);
        end
      end
      sink_waiting = m_axis_tvalid && !m_axis_tready;
      sink_waiting_word = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    end
  end

  always @(negedge clk) begin
    if (sink_reset) begin
      m_axis_tready = 1'b0;
    end else if (sink_hold) begin
      m_axis_tready = sink_single;
      sink_single = 1'b0;
    end else if (sink_stall > 0) begin
      sink_stall--;
      m_axis_tready = 1'b0;
    end else if (sink_stall_max > 0 && $urandom_range(999) < sink_stall_permille) begin
      sink_stall = $urandom_range(sink_stall_max, 1) - 1;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = $urandom_range(99) >= sink_gap_percent;
    end
  end

  // pclk domain reset check
  bit [7:0] pclk_reset_history = '1;
  bit pready_low_expected = 1'b0;
  int pclk_reset_checks = 0;

  bit pclk_reset_seen = 1'b0;
  bit pclk_scan_disturbed = 1'b0;

  always @(posedge pclk) begin
    if (test_mode) begin
      pclk_scan_disturbed = 1'b1;
    end
    if (!test_mode && !pclk_reset_history[RESET_LATENCY - 1]) begin
      pclk_reset_seen = 1'b1;
      pclk_scan_disturbed = 1'b0;
      if (apb_psel && apb_penable) begin
        pclk_reset_checks++;
      end
      if (apb_pready || apb_pslverr || apb_prdata != '0) begin
        error("APB outputs not low while the pclk domain is in reset");
      end
    end
    if (!test_mode && pclk_reset_seen && !pclk_scan_disturbed && !apb_pready && (apb_pslverr || apb_prdata != '0)) begin
      error("apb_prdata or apb_pslverr not 0 outside the ready cycle");
    end
    if (pready_low_expected && apb_psel && apb_penable && apb_pready) begin
      error("APB transfer to the clk domain completed while rst_n is low");
    end
    pclk_reset_history = {pclk_reset_history[6:0], presetn || test_mode};
  end

  // APB master, reset with presetn
  int apb_waits = 0;
  bit apb_wait_check = 1'b1;
  bit apb_immediate = 1'b0;
  bit apb_aborted = 1'b0;

  function automatic bit needs_clk_side(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe);
    case (address)
      REG_STATUS, REG_BIST_STATUS, REG_BLOCKS_IN, REG_BLOCKS_OUT, REG_BYTES_OUT: return !write;
      REG_BIST_CONTROL: return write && strobe[0] && data[0];
      default: return 1'b0;
    endcase
  endfunction

  // with apb_immediate set the SETUP phase starts in the current cycle
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit slave_error);
    apb_aborted = 1'b0;
    if (!apb_immediate) begin
      @(negedge pclk);
    end
    apb_immediate = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'($urandom);

    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      apb_waits++;
      if (apb_waits > APB_WAIT_LIMIT) begin
        fatal($sformatf("APB access to %03x never completes", address));
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    progress++;

    if (apb_wait_check && !apb_aborted) begin
      if (needs_clk_side(write, address, write_data, strobe)) begin
        if (apb_waits == 0 || apb_waits > 10) begin
          error($sformatf("access to %03x took %0d wait states, expected 1 to 10", address, apb_waits));
        end
      end else if (apb_waits != 0) begin
        error($sformatf("access to %03x took %0d wait states, expected none", address, apb_waits));
      end
    end

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slave_error);
    apb_access(1'b0, address, '0, 4'b0000, data, slave_error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit slave_error);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, strobe, ignored, slave_error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1, input bit expected_error = 1'b0);
    logic [31:0] data;
    bit slave_error;
    apb_read(address, data, slave_error);
    if (apb_aborted) begin
      return;
    end
    if (slave_error != expected_error) begin
      error($sformatf("read of %03x gives PSLVERR %b, expected %b", address, slave_error, expected_error));
    end
    if ((data & mask) != (expected & mask)) begin
      error($sformatf("read of %03x gives %08x, expected %08x under mask %08x", address, data, expected, mask));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit expected_error = 1'b0);
    bit slave_error;
    apb_write(address, data, strobe, slave_error);
    if (apb_aborted) begin
      return;
    end
    if (slave_error != expected_error) begin
      error($sformatf("write of %03x gives PSLVERR %b, expected %b", address, slave_error, expected_error));
    end
  endtask

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained();
    while (source_queue.size() != 0 || expected_queue.size() != 0) begin
      @(posedge clk);
    end
    // a trailing word would show up as unexpected
    wait_cycles(300);
  endtask

  task automatic wait_output_valid();
    int count;
    count = 0;
    while (!m_axis_tvalid) begin
      @(posedge clk);
      count++;
      if (count > WATCHDOG_CYCLES) begin
        fatal("no output word appears");
      end
    end
  endtask

  task automatic wait_beats(input int beats);
    while (source_beats < beats) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_words(input int words);
    while (sink_words < words) begin
      @(posedge clk);
    end
  endtask

  // the extra pclk edges cover the synchronisers and the clk side's hold-off after reset
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(40);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  task automatic begin_clk_reset();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  // rst_n rises at a falling edge, so the next rising edge is the first that samples it high
  task automatic end_clk_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // present the first queued beat in the cycle that rst_n rises, whichever order the source process runs in
  task automatic offer_now();
    source_reset = 1'b0;
    {s_axis_tlast, s_axis_tdata} = source_queue[0];
    s_axis_tvalid = 1'b1;
    source_presenting = 1'b1;
  endtask

  task automatic check_counters();
    int blocks_in;
    int blocks_out;
    longint bytes_out;
    blocks_in = source_blocks;
    blocks_out = sink_blocks;
    bytes_out = sink_bytes;
    expect_read(REG_BLOCKS_IN, 32'(blocks_in));
    expect_read(REG_BLOCKS_OUT, 32'(blocks_out));
    expect_read(REG_BYTES_OUT, 32'(bytes_out));
  endtask

  // A final beat is counted a few cycles after its handshake, and the interface gives no figure for this, so
  // the read starts eight cycles after the bench takes its own count. No final beat may be accepted during
  // the read, so that the value is exact.
  task automatic expect_blocks_in(input string what);
    int expected;
    logic [31:0] data;
    bit slave_error;
    expected = source_blocks;
    wait_cycles(8);
    apb_read(REG_BLOCKS_IN, data, slave_error);
    if (source_blocks != expected) begin
      error($sformatf("%s: a final beat was accepted during the read of BLOCKS_IN", what));
    end
    if (slave_error || data != 32'(expected)) begin
      error($sformatf("%s: BLOCKS_IN reads %08x with PSLVERR %b, expected %08x", what, data, slave_error,
                      expected));
    end
  endtask

  // beat counts the handshakes from 0, and the messages number beats from 1
  task automatic expect_next_cycle(input int beat, input string what);
    if (source_accept_cycle.size() <= beat) begin
      error($sformatf("%s: beat %0d has not been accepted", what, beat + 1));
    end else if (source_accept_cycle[beat] != source_accept_cycle[beat - 1] + 1) begin
      error($sformatf("%s: beat %0d accepted %0d cycles after beat %0d, expected 1", what, beat + 1,
                      source_accept_cycle[beat] - source_accept_cycle[beat - 1], beat));
    end
  endtask

  function automatic real cycles_per_byte(input int first_block, input int last_block);
    longint bytes;
    bytes = 0;
    for (int i = first_block + 1; i <= last_block; i++) begin
      bytes += longint'(loaded_block_bytes[i]);
    end
    return real'(block_end_cycle[last_block] - block_end_cycle[first_block]) / real'(bytes);
  endfunction

  // reads of BIST_STATUS whose fail bit was checked while a run was in progress
  int fail_checks_running = 0;
  int fail_checks_flagged = 0;

  task automatic check_bist_status(input logic [31:0] status, input string what);
    if (status[BIST_DONE] && status[BIST_RUNNING]) begin
      error($sformatf("%s: BIST_STATUS %08x shows done and running together", what, status));
    end
    if (status[31:19] != '0 || status[15:12] != '0) begin
      error($sformatf("%s: BIST_STATUS %08x has unlisted bits set", what, status));
    end

    // fail is taken in the same cycle as the flags, so it holds at every read, during a run too
    if (status[BIST_FAIL] != |status[11:0]) begin
      error($sformatf("%s: BIST_STATUS %08x has fail %b with flags %03x", what, status, status[BIST_FAIL],
                      status[11:0]));
    end
    if (status[BIST_RUNNING]) begin
      fail_checks_running++;
      if (status[11:0] != '0) begin
        fail_checks_flagged++;
      end
    end
  endtask

  task automatic report_fail_checks(input string what);
    $display("%s: fail bit checked at %0d reads during runs, %0d of them with a flag set", what,
             fail_checks_running, fail_checks_flagged);
    if (fail_checks_running == 0) begin
      error($sformatf("%s: no read of BIST_STATUS was taken during a run", what));
    end
  endtask

  // ID is read-only, so every write gets PSLVERR and leaves it as it was
  task automatic check_identity();
    logic [31:0] patterns [5] = '{32'h0000_0000, 32'hFFFF_FFFF, ~ID_VALUE, 32'h4C5A_4501, 32'h4C5A_4503};
    logic [3:0] strobes [5] = '{4'b1111, 4'b1111, 4'b0110, 4'b0001, 4'b0000};

    expect_read(REG_ID, ID_VALUE);
    for (int i = 0; i < 5; i++) begin
      expect_write(REG_ID, patterns[i], strobes[i], 1'b1);
      expect_read(REG_ID, ID_VALUE);
    end
  endtask

  task automatic wait_bist_done(output logic [31:0] status, input string what);
    longint start;
    bit slave_error;
    start = cycle;
    status = '0;
    while (!status[BIST_DONE]) begin
      if (cycle - start > BIST_WAIT_LIMIT) begin
        fatal($sformatf("%s: BIST never finishes", what));
      end
      apb_read(REG_BIST_STATUS, status, slave_error);
      check_bist_status(status, what);
    end
  endtask

  // the run length shows the number of passes, as done is polled only a few cycles late
  task automatic wait_bist_passes(input longint start, input int expected_passes, input string what,
                                  output logic [31:0] status);
    int passes;
    wait_bist_done(status, what);
    passes = int'((cycle - start) / BIST_PASS_CYCLES);
    if (passes != expected_passes) begin
      fatal($sformatf("%s: the run took %0d cycles, %0d passes where %0d were set", what, cycle - start, passes,
                      expected_passes));
    end
  endtask

  // With the engine idle and no beat offered, s_axis_tready is high every other cycle, so its longest low
  // stretch from the start on is the run and the head table clear after it.
  task automatic run_bist(input logic [11:0] expected_fail, input string what, input bit all_backgrounds = 1'b0);
    logic [31:0] status;
    bit slave_error;
    longint start;
    int passes;
    int ready_low_expected;

    passes = all_backgrounds ? BIST_PASSES : 1;
    ready_low_expected = BIST_START_CYCLES + passes * BIST_DRAINED_PASS_CYCLES + BIST_READY_EXTRA_CYCLES;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    ready_low_longest = 0;

    expect_write(REG_BIST_CONTROL, all_backgrounds ? BIST_START : BIST_ONE_BACKGROUND | BIST_START, 4'b1111);
    start = cycle;
    apb_read(REG_BIST_STATUS, status, slave_error);
    check_bist_status(status, what);
    if (!status[BIST_RUNNING] || status[BIST_DONE]) begin
      error($sformatf("%s: BIST_STATUS %08x right after the start, expected running", what, status));
    end
    wait_bist_passes(start, passes, what, status);
    if (status[11:0] != expected_fail) begin
      error($sformatf("%s: BIST fail flags %03x, expected %03x", what, status[11:0], expected_fail));
    end
    if (status[BIST_FAIL] != (expected_fail != '0)) begin
      error($sformatf("%s: BIST fail bit %b, expected %b", what, status[BIST_FAIL], expected_fail != '0));
    end

    // the fail bit belongs to BIST_STATUS alone
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_BIST_CONTROL, all_backgrounds ? 32'h0 : BIST_ONE_BACKGROUND);

    // engine_busy stays high through the head table clear after the run
    expect_read(REG_STATUS, 32'h5);
    wait_cycles(HEAD_CLEAR_CYCLES);
    expect_read(REG_STATUS, 32'h4);

    $display("%s: fail flags %03x, s_axis_tready low for %0d cycles", what, status[11:0], ready_low_longest);
    if (ready_low_longest != ready_low_expected && ready_low_longest != ready_low_expected + 1) begin
      error($sformatf("%s: s_axis_tready low for %0d cycles, expected %0d or %0d", what, ready_low_longest,
                      ready_low_expected, ready_low_expected + 1));
    end
  endtask

  // pulse n of a check has the phase number first_pulse + n
  task automatic pulse_tclk(input int pulses, input int first_pulse);
    logic [3:0] expected;
    tclk_running = 1'b1;
    for (int n = 0; n < pulses; n++) begin
      @(posedge tclk);
      if (n == pulses - 1) begin
        tclk_running = 1'b0;
      end
      expected = test_mode ? 4'(1 << ((first_pulse + n) % 4)) : 4'b0000;
      #(tclk_period / 4.0);
      if (scan_phase_clk !== expected) begin
        error($sformatf("scan_phase_clk %b at tclk pulse %0d with test_mode %b and scan_en %b, expected %b",
                        scan_phase_clk, first_pulse + n, test_mode, scan_en, expected));
      end
      @(negedge tclk);
      #(tclk_period / 4.0);
      if (scan_phase_clk !== 4'b0000) begin
        error($sformatf("scan_phase_clk %b while tclk is low", scan_phase_clk));
      end
    end
  endtask

  task automatic park_tclk();
    tclk_running = 1'b0;
    wait_cycles(4);
    if (tclk) begin
      @(negedge tclk);
    end
    #(tclk_period);
  endtask

  // The domains are held in reset across every change of test_mode, and both are reset before the engine
  // is used again.
  task automatic check_phase_clocks();
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    park_tclk();
    pulse_tclk(3, 0);

    // shift, then capture, counting on across the change of scan_en
    test_mode = 1'b1;
    #(tclk_period);
    scan_en = 1'b1;
    #(tclk_period);
    pulse_tclk(14, 0);
    #(tclk_period);
    scan_en = 1'b0;
    #(tclk_period);
    pulse_tclk(3, 14);

    // a pulse with test_mode low clears the counter before the next entry
    #(tclk_period);
    test_mode = 1'b0;
    #(tclk_period);
    pulse_tclk(1, 0);
    test_mode = 1'b1;
    #(tclk_period);
    scan_en = 1'b1;
    #(tclk_period);
    pulse_tclk(5, 0);
    #(tclk_period);
    scan_en = 1'b0;
    #(tclk_period);
    test_mode = 1'b0;

    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    expect_read(REG_SCRATCH, 32'h0);
    expect_read(REG_BLOCKS_IN, 32'h0);
    load_case("o1_rep_restart");
    wait_drained();
    expect_read(REG_STATUS, 32'h0);
    check_counters();
  endtask

  // runs
  task automatic run_smoke();
    tclk_running = 1'b1;

    check_identity();
    expect_read(REG_SCRATCH, 32'h0);
    expect_write(REG_SCRATCH, 32'h12345678, 4'b1111);
    expect_read(REG_SCRATCH, 32'h12345678);
    expect_write(REG_SCRATCH, 32'hAABBCCDD, 4'b0101);
    expect_read(REG_SCRATCH, 32'h12BB56DD);
    expect_write(REG_SCRATCH, 32'h11223344, 4'b1010);
    expect_read(REG_SCRATCH, 32'h11BB33DD);
    expect_write(REG_SCRATCH, 32'hFFFFFFFF, 4'b0000);
    expect_read(REG_SCRATCH, 32'h11BB33DD);

    // unmapped and unaligned offsets, read-only registers
    expect_read(12'h020, 32'h0, '1, 1'b1);
    expect_read(12'h7FC, 32'h0, '1, 1'b1);
    expect_read(12'hFFC, 32'h0, '1, 1'b1);
    expect_read(12'h001, 32'h0, '1, 1'b1);
    expect_read(12'h01E, 32'h0, '1, 1'b1);
    expect_write(12'h040, 32'hFFFFFFFF, 4'b1111, 1'b1);
    expect_write(12'h01D, 32'hFFFFFFFF, 4'b1111, 1'b1);
    expect_read(REG_SCRATCH, 32'h11BB33DD);
    expect_write(REG_ID, 32'h0, 4'b1111, 1'b1);
    expect_read(REG_ID, ID_VALUE);
    expect_write(REG_STATUS, 32'hFFFFFFFF, 4'b1111, 1'b1);
    expect_write(REG_BIST_STATUS, 32'hFFFFFFFF, 4'b1111, 1'b1);
    expect_write(REG_BLOCKS_IN, 32'hFFFFFFFF, 4'b1111, 1'b1);
    expect_write(REG_BLOCKS_OUT, 32'hFFFFFFFF, 4'b1111, 1'b1);
    expect_write(REG_BYTES_OUT, 32'hFFFFFFFF, 4'b1111, 1'b1);
    expect_read(REG_STATUS, 32'h0);
    expect_read(REG_BIST_STATUS, 32'h0);
    expect_read(REG_BLOCKS_IN, 32'h0);
    expect_read(REG_BLOCKS_OUT, 32'h0);
    expect_read(REG_BYTES_OUT, 32'h0);

    // BIST setting without a start
    expect_read(REG_BIST_CONTROL, 32'h0);
    expect_write(REG_BIST_CONTROL, BIST_ONE_BACKGROUND, 4'b1111);
    expect_read(REG_BIST_CONTROL, BIST_ONE_BACKGROUND);
    expect_write(REG_BIST_CONTROL, BIST_START, 4'b1110);
    expect_write(REG_BIST_CONTROL, 32'h0, 4'b1110);
    expect_read(REG_BIST_CONTROL, BIST_ONE_BACKGROUND);
    expect_write(REG_BIST_CONTROL, 32'hFFFFFFFC, 4'b1111);
    expect_read(REG_BIST_CONTROL, 32'h0);
    expect_read(REG_BIST_STATUS, 32'h0);

    // busy while a block's output waits
    sink_hold = 1'b1;
    load_case("o1_rep_restart");
    wait_output_valid();
    wait_cycles(20);
    expect_read(REG_STATUS, 32'h1);
    sink_hold = 1'b0;
    load_case("o5_literal_context");
    load_case("match_273_at_end");
    load_case("nice_length_order");
    wait_drained();

    expect_read(REG_STATUS, 32'h0);
    check_counters();

    check_phase_clocks();
  endtask

  // the window runs from the last word of block 0 to that of block 2, two whole block periods in steady state
  task automatic run_incompressible();
    load_case("incompressible");
    wait_drained();
    check_counters();
    $display("FIGURE incompressible_cycles_per_byte %0.4f", cycles_per_byte(0, 2));
  endtask

  // same window rule, from the last word of block 0 to that of block 3
  task automatic run_workload();
    longint start;
    start = cycle;
    load_case("workload");
    wait_drained();
    check_counters();
    $display("FIGURE workload_cycles_per_byte %0.4f", cycles_per_byte(0, 3));
    $display("FIGURE cycles %0d", block_end_cycle[3] - start);
  endtask

  task automatic run_short();
    load_case("one_beat");
    load_case("short_blocks");
    load_case("long_block_without_tlast");
    load_case("zero_blocks");
    load_case("equal_blocks");
    load_case("o1_rep_restart");
    load_case("o5_literal_context");
    load_case("match_273_at_end");
    load_case("nice_length_order");
    load_case("block_boundary");
    wait_drained();
    check_counters();
  endtask

  task automatic run_backpressure();
    source_gap_percent = 30;
    source_stall_permille = 4;
    source_stall_max = 300;
    sink_gap_percent = 40;
    sink_stall_permille = 2;
    sink_stall_max = 2500;
    load_case("workload", 0, 1);
    load_case("match_273_at_end");
    load_case("o5_literal_context");
    load_case("one_beat");
    load_case("nice_length_order");

    // The workload block gives a word about every 160 cycles, so the hold fills the output FIFO and the
    // coder stops. Single words, taken more slowly than they are made, then restart it after stalls of
    // random length.
    wait_words(40);
    sink_hold = 1'b1;
    wait_cycles(20000);
    repeat (32) begin
      wait_cycles($urandom_range(400, 200));
      sink_single = 1'b1;
    end
    sink_hold = 1'b0;

    wait_drained();
    check_counters();
  endtask

  task automatic run_stalls();
    source_stall_permille = 20;
    source_stall_max = 2000;
    load_case("one_beat");
    load_case("short_blocks");
    load_case("o1_rep_restart");
    load_case("match_273_at_end");
    wait_drained();
    check_counters();
  endtask

  task automatic run_reset_input();
    load_case("workload", 1, 1);
    wait_beats(200);
    begin_clk_reset();
    wait_cycles(24);
    end_clk_reset();
    load_case("one_beat", 0, 2);
    offer_now();
    load_case("workload", 1, 1);
    load_case("o1_rep_restart");
    wait_drained();
    check_counters();
    if (clk_reset_checks == 0) begin
      error("the clk domain reset was never checked");
    end
  endtask

  task automatic run_reset_output();
    load_case("workload", 2, 1);
    wait_words(5);
    sink_hold = 1'b1;
    wait_cycles(200);
    if (!m_axis_tvalid) begin
      error("no output word waits when rst_n falls");
    end
    begin_clk_reset();
    wait_cycles(24);
    end_clk_reset();
    load_case("o5_literal_context");
    offer_now();
    sink_hold = 1'b0;
    load_case("workload", 2, 1);
    wait_drained();
    check_counters();
  endtask

  task automatic run_preset();
    logic [31:0] data;
    bit slave_error;

    expect_write(REG_SCRATCH, 32'hA5C3_0F96, 4'b1111);
    expect_write(REG_BIST_CONTROL, BIST_ONE_BACKGROUND, 4'b1111);
    sink_gap_percent = 20;
    load_case("workload", 3, 1);
    load_case("short_blocks");
    wait_words(10);

    // presetn falls while a clk-side read waits, then a clk-side read starts as it rises
    apb_wait_check = 1'b0;
    fork
      apb_read(REG_BLOCKS_IN, data, slave_error);
      begin
        wait (apb_psel && apb_penable);
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    if (!apb_aborted) begin
      error("the read of BLOCKS_IN was not cut by presetn");
    end
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    apb_immediate = 1'b1;
    apb_read(REG_BLOCKS_IN, data, slave_error);
    if (slave_error || data > 32'(source_blocks)) begin
      error($sformatf("BLOCKS_IN after presetn reads %08x with PSLVERR %b", data, slave_error));
    end
    apb_wait_check = 1'b1;
    expect_read(REG_SCRATCH, 32'h0);
    expect_read(REG_BIST_CONTROL, 32'h0);
    expect_read(REG_BIST_STATUS, 32'h0);

    // a pclk-side read as presetn rises
    expect_write(REG_SCRATCH, 32'h0000_5A5A, 4'b0011);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_immediate = 1'b1;
    apb_wait_check = 1'b0;
    expect_read(REG_ID, ID_VALUE);
    apb_wait_check = 1'b1;
    check_identity();
    expect_read(REG_SCRATCH, 32'h0);
    if (pclk_reset_checks == 0) begin
      error("no access was checked in the pclk domain reset");
    end

    wait_drained();
    check_counters();
  endtask

  // Each coupling pair differs only in the highest index bit of its width, so only the last distinct
  // background separates the two bits. Background 0 alone writes the victim to the forced value whenever the
  // aggressor changes to that value, which masks the fault.
  task automatic run_bist_faults();
    int coupling_macros [3] = '{6, 4, 8};
    int coupling_addresses [3] = '{1500, 200, 77};
    int coupling_aggressors [3] = '{37, 40, 230};
    int coupling_victims [3] = '{5, 8, 102};
    bit coupling_values [3] = '{1'b1, 1'b0, 1'b1};
    logic [11:0] coupling_flags;
    int macro;

    run_bist(12'h000, "clean BIST");

    // coupling within a word in one macro of each width, missed on background 0 and reported over all nine
    coupling_flags = '0;
    for (int i = 0; i < 3; i++) begin
      macro = coupling_macros[i];
      lze_sram_fault_pkg::coupling_macro[i] = macro_names[macro];
      lze_sram_fault_pkg::coupling_address[i] = coupling_addresses[i];
      lze_sram_fault_pkg::coupling_aggressor[i] = coupling_aggressors[i];
      lze_sram_fault_pkg::coupling_aggressor_value[i] = coupling_values[i];
      lze_sram_fault_pkg::coupling_victim[i] = coupling_victims[i];
      lze_sram_fault_pkg::coupling_victim_value[i] = coupling_values[i];
      coupling_flags[macro] = 1'b1;
      $display("coupling fault in the %0d-bit %s, word %0d: bit %0d changing to %0d forces bit %0d",
               macro_widths[macro], macro_names[macro], coupling_addresses[i], coupling_aggressors[i],
               coupling_values[i], coupling_victims[i]);
    end
    run_bist(12'h000, "BIST on background 0 with the coupling faults");
    run_bist(coupling_flags, "BIST on every background with the coupling faults", 1'b1);
    for (int i = 0; i < 3; i++) begin
      lze_sram_fault_pkg::coupling_macro[i] = "";
    end
    expect_read(REG_BIST_CONTROL, 32'h0);
    load_case("o1_rep_restart");
    wait_drained();
    for (int i = 0; i < MACROS; i++) begin
      lze_sram_fault_pkg::fault_macro = macro_names[i];
      lze_sram_fault_pkg::fault_address = (37 * i + 5) % macro_depths[i];
      lze_sram_fault_pkg::fault_bit = (11 * i + 3) % macro_widths[i];
      lze_sram_fault_pkg::fault_value = i[0];
      run_bist(12'(1 << i), $sformatf("BIST with %s stuck at %0d", macro_names[i], i[0]));
      lze_sram_fault_pkg::fault_macro = "";
      load_case("o1_rep_restart");
      wait_drained();
    end
    check_counters();
    report_fail_checks("BIST with faults");
  endtask

  task automatic run_bist_traffic();
    logic [31:0] status;
    bit slave_error;

    // start while a block is coded and its output waits
    sink_hold = 1'b1;
    load_case("workload", 0, 1);
    wait_beats(512);
    wait_output_valid();
    expect_write(REG_BIST_CONTROL, BIST_ONE_BACKGROUND | BIST_START, 4'b1111);
    new_block_forbidden = 1'b1;
    load_case("o5_literal_context");
    expect_write(REG_BIST_CONTROL, BIST_ONE_BACKGROUND | BIST_START, 4'b1111);
    repeat (20) begin
      apb_read(REG_BIST_STATUS, status, slave_error);
      check_bist_status(status, "BIST behind a held block");
      if (!status[BIST_RUNNING] || status[BIST_DONE]) begin
        error($sformatf("BIST_STATUS %08x while the block in flight waits, expected running", status));
      end
    end
    expect_read(REG_STATUS, 32'h3);

    sink_hold = 1'b0;
    wait_bist_done(status, "BIST behind a held block");
    if (status[11:0] != 12'h0) begin
      error($sformatf("BIST fail flags %03x with no fault", status[11:0]));
    end
    new_block_forbidden = 1'b0;

    // blocks after BIST see fresh tables
    wait_drained();
    load_case("workload", 0, 1);
    load_case("nice_length_order");
    wait_drained();
    expect_read(REG_BIST_STATUS, 32'h0001_0000);
    check_counters();
    report_fail_checks("BIST behind a held block");
  endtask

  task automatic run_apb_clk_reset();
    logic [31:0] data;
    bit slave_error;

    // a read that waits through a clk domain reset
    apb_wait_check = 1'b0;
    begin_clk_reset();
    wait_cycles(8);
    fork
      apb_read(REG_STATUS, data, slave_error);
      begin
        pready_low_expected = 1'b1;
        wait_cycles(300);
        @(negedge clk);
        pready_low_expected = 1'b0;
        rst_n = 1'b1;
      end
    join
    if (slave_error || data != 32'h1) begin
      error($sformatf("STATUS read across the reset gives %08x with PSLVERR %b, expected busy in the head clear",
                      data, slave_error));
    end

    // rst_n falls while the request is in flight
    fork
      apb_read(REG_BIST_STATUS, data, slave_error);
      begin
        wait (apb_psel && apb_penable);
        wait_cycles(3);
        begin_clk_reset();
        wait_cycles(100);
        end_clk_reset();
      end
    join
    if (slave_error || data != 32'h0) begin
      error($sformatf("BIST_STATUS read across the reset gives %08x with PSLVERR %b", data, slave_error));
    end

    // pclk registers answer at once, and nothing starts BIST
    begin_clk_reset();
    wait_cycles(8);
    fork
      begin
        apb_wait_check = 1'b1;
        expect_write(REG_BIST_CONTROL, BIST_ONE_BACKGROUND, 4'b1111);
        expect_read(REG_ID, ID_VALUE);
        apb_wait_check = 1'b0;
        pready_low_expected = 1'b1;
        expect_read(REG_BIST_STATUS, 32'h0);
      end
      begin
        wait_cycles(200);
        @(negedge clk);
        pready_low_expected = 1'b0;
        rst_n = 1'b1;
      end
    join

    // ID and writes to it answer at once while the clk domain is in reset
    apb_wait_check = 1'b1;
    begin_clk_reset();
    wait_cycles(8);
    check_identity();
    end_clk_reset();
    apb_wait_check = 1'b0;

    // a clk-side read in the first cycle after the reset ends
    begin_clk_reset();
    wait_cycles(50);
    end_clk_reset();
    expect_read(REG_STATUS, 32'h1);
    wait_cycles(2000);
    apb_wait_check = 1'b1;
    expect_read(REG_BIST_STATUS, 32'h0);
    expect_read(REG_STATUS, 32'h0);

    // a start that waits through the reset runs once, on one background as written
    // The second reset is one pclk period longer, so the clk side takes the start in the other parity of
    // pclk cycles after the write.
    for (int attempt = 0; attempt < 2; attempt++) begin
      longint start;
      apb_wait_check = 1'b0;
      @(posedge pclk);
      begin_clk_reset();
      wait_cycles(8);
      fork
        expect_write(REG_BIST_CONTROL, BIST_ONE_BACKGROUND | BIST_START, 4'b1111);
        begin
          pready_low_expected = 1'b1;
          wait_cycles(200 + 8 * attempt);
          @(negedge clk);
          pready_low_expected = 1'b0;
          rst_n = 1'b1;
        end
      join
      start = cycle;
      apb_wait_check = 1'b1;
      wait_bist_passes(start, 1, "BIST started across the reset", data);
      if (data != 32'h0001_0000) begin
        error($sformatf("BIST_STATUS %08x after the start across the reset", data));
      end
      wait_cycles(2000);
      expect_read(REG_BIST_STATUS, 32'h0001_0000);
      expect_read(REG_STATUS, 32'h4);
    end

    load_case("o1_rep_restart");
    load_case("one_beat", 0, 2);
    wait_drained();
    check_counters();
  endtask

  // Block A (32 beats) ends with s_axis_tlast and the first beat of block B (3 beats) is accepted in the
  // next cycle, so it waits in the skid register. A BIST start follows while A is still in the engine and
  // its output is held, so the run begins only once A's packet has left and B's first beat waits through it.
  task automatic run_held_beat_bist();
    logic [31:0] status;
    bit slave_error;
    int reads_running;
    int reads_after_packet;

    sink_hold = 1'b1;
    load_case("o5_literal_context", 1, 1);
    load_case("short_blocks", 1, 1);
    wait_beats(33);
    expect_next_cycle(32, "first beat of block B");
    $display("block A's last beat accepted at cycle %0d, block B's first at cycle %0d", source_accept_cycle[31],
             source_accept_cycle[32]);

    wait_cycles(190);
    expect_write(REG_BIST_CONTROL, BIST_ONE_BACKGROUND | BIST_START, 4'b1111);
    new_block_forbidden = 1'b1;
    $display("BIST start written at cycle %0d", cycle);
    expect_read(REG_STATUS, 32'h3);

    wait_cycles(1000);
    $display("m_axis_tready raised at cycle %0d", cycle);
    sink_hold = 1'b0;

    // engine_busy stays high from B's first handshake on, before the run, through it and after it
    reads_running = 0;
    reads_after_packet = 0;
    do begin
      apb_read(REG_STATUS, status, slave_error);
      if (status[1]) begin
        reads_running++;
        if (sink_blocks != 0) begin
          reads_after_packet++;
        end
        if (slave_error || status != 32'h3) begin
          error($sformatf("STATUS reads %08x with PSLVERR %b while block B's first beat waits, expected 00000003",
                          status, slave_error));
        end
        if (source_beats != 33) begin
          error("a beat of block B was accepted during the BIST run");
        end
        wait_cycles(650);
      end
    end while (status[1]);
    $display("STATUS read %0d times during BIST, %0d of them after block A's packet had left at cycle %0d",
             reads_running, reads_after_packet, block_end_cycle.size() != 0 ? block_end_cycle[0] : 0);
    if (status != 32'h5) begin
      error($sformatf("STATUS reads %08x as BIST ends, expected 00000005", status));
    end
    if (reads_after_packet < 20) begin
      error($sformatf("only %0d reads of STATUS fell in the BIST run after block A had left", reads_after_packet));
    end
    expect_read(REG_BIST_STATUS, 32'h0001_0000);
    new_block_forbidden = 1'b0;

    wait_drained();
    expect_read(REG_STATUS, 32'h4);
    check_counters();
  endtask

  // BLOCKS_IN follows the handshake of every final beat, however the block ends and wherever the beat goes
  task automatic run_blocks_in_handshake();
    expect_read(REG_BLOCKS_IN, 32'h0);

    // a one-beat block accepted in the cycle after the last beat of a block of 32 waits in the skid register
    sink_hold = 1'b1;
    load_case("o5_literal_context", 1, 1);
    load_case("one_beat", 0, 1);
    wait_beats(33);
    expect_next_cycle(32, "one-beat block");
    $display("the one-beat block was accepted at cycle %0d", source_accept_cycle[32]);
    expect_blocks_in("one-beat block in the skid register");
    wait_cycles(500);
    expect_blocks_in("one-beat block in the skid register, 500 cycles on");
    sink_hold = 1'b0;
    wait_drained();
    expect_read(REG_BLOCKS_IN, 32'h2);

    // closing beats written at once: a one-beat block and the last of eight beats, each on an idle engine
    load_case("one_beat", 1, 1);
    wait_beats(34);
    expect_blocks_in("one-beat block written at once");
    load_case("o1_rep_restart");
    wait_beats(42);
    expect_blocks_in("eight-beat block ended by s_axis_tlast");
    wait_drained();
    check_counters();

    // A 512th beat without s_axis_tlast ends its block, and the next beat, accepted in the following cycle,
    // starts a block of four. The reset then drops both, since coding 8 KB would make the run long.
    load_case("long_block_without_tlast");
    wait_beats(42 + 512);
    expect_blocks_in("block ended by its 512th beat");
    expect_next_cycle(42 + 512, "first beat after the 512th");
    expect_blocks_in("first beat after the 512th, which is no final beat");
    begin_clk_reset();
    wait_cycles(24);
    end_clk_reset();
    expect_read(REG_BLOCKS_IN, 32'h0);
    load_case("one_beat", 2, 1);
    wait_drained();
    check_counters();
  endtask

  // +test can name several runs, separated by commas, with both domains reset and the stream models set
  // back before each run after the first
  task automatic restart_bench();
    source_gap_percent = 0;
    source_stall_permille = 0;
    source_stall_max = 0;
    source_stall = 0;
    new_block_forbidden = 1'b0;
    sink_hold = 1'b0;
    sink_single = 1'b0;
    sink_gap_percent = 0;
    sink_stall_permille = 0;
    sink_stall_max = 0;
    sink_stall = 0;
    apb_wait_check = 1'b1;
    apb_immediate = 1'b0;
    pready_low_expected = 1'b0;
    tclk_running = 1'b0;
    fail_checks_running = 0;
    fail_checks_flagged = 0;
    loaded_block_bytes.delete();
    block_end_cycle.delete();
    @(negedge clk);
    reset_both();
  endtask

  task automatic run_named(input string name);
    case (name)
      "smoke": run_smoke();
      "incompressible": run_incompressible();
      "workload": run_workload();
      "short": run_short();
      "backpressure": run_backpressure();
      "stalls": run_stalls();
      "reset_input": run_reset_input();
      "reset_output": run_reset_output();
      "preset": run_preset();
      "bist_faults": run_bist_faults();
      "bist_traffic": run_bist_traffic();
      "apb_clk_reset": run_apb_clk_reset();
      "held_beat_bist": run_held_beat_bist();
      "blocks_in_handshake": run_blocks_in_handshake();
      default: fatal($sformatf("unknown test %s", name));
    endcase
  endtask

  // sequence
  initial begin
    int seed;
    int start;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("cases=%s", case_directory));

    reset_both();

    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (start != 0) begin
          restart_bench();
        end
        run_named(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    finish_run();
  end

endmodule
