module back_tb;

  localparam int MAX_TOKENS = 1 << 17;
  localparam int MAX_WORDS = 1 << 16;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // stimulus files
  logic [75:0] tokens [MAX_TOKENS];
  logic [75:0] expected [MAX_WORDS];
  int token_total;
  int word_total;
  int stall_percent;
  int gap_percent;
  int gap_length;
  int stall_length;
  int stall_left;
  int reset_at;
  int seed;
  string token_file;
  string expect_file;

  // token interface
  logic        token_valid;
  logic        token_ready;
  logic [2:0]  token_kind;
  logic [8:0]  token_length;
  logic [12:0] token_distance;
  logic [1:0]  token_rep_index;
  logic [7:0]  token_literal;
  logic [7:0]  token_previous;
  logic [7:0]  token_match_byte;
  logic [1:0]  token_position;
  logic [15:0] token_full_position;

  // memories
  logic         literal0_ce, literal0_we, literal1_ce, literal1_we;
  logic [7:0]   literal0_address, literal1_address;
  logic [255:0] literal0_write_data, literal0_read_data, literal1_write_data, literal1_read_data;
  logic         probs0_ce, probs0_we, probs1_ce, probs1_we;
  logic [7:0]   probs0_address, probs1_address;
  logic [63:0]  probs0_write_data, probs0_read_data, probs1_write_data, probs1_read_data;
  logic         fifo_read_enable, fifo_write_enable;
  logic [5:0]   fifo_read_address, fifo_write_address;
  logic [63:0]  fifo_read_data, fifo_write_data;

  // coder to packer
  logic       byte_valid;
  logic       byte_ready;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       coder_idle;

  // output stream
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        back_idle;
  logic        block_sent;
  logic [3:0]  bytes_sent;

  lze_coder u_coder (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .token_valid         (token_valid),
    .token_ready         (token_ready),
    .token_kind          (token_kind),
    .token_length        (token_length),
    .token_distance      (token_distance),
    .token_rep_index     (token_rep_index),
    .token_literal       (token_literal),
    .token_previous      (token_previous),
    .token_match_byte    (token_match_byte),
    .token_position      (token_position),
    .literal0_ce         (literal0_ce),
    .literal0_we         (literal0_we),
    .literal0_address    (literal0_address),
    .literal0_write_data (literal0_write_data),
    .literal0_read_data  (literal0_read_data),
    .literal1_ce         (literal1_ce),
    .literal1_we         (literal1_we),
    .literal1_address    (literal1_address),
    .literal1_write_data (literal1_write_data),
    .literal1_read_data  (literal1_read_data),
    .probs0_ce           (probs0_ce),
    .probs0_we           (probs0_we),
    .probs0_address      (probs0_address),
    .probs0_write_data   (probs0_write_data),
    .probs0_read_data    (probs0_read_data),
    .probs1_ce           (probs1_ce),
    .probs1_we           (probs1_we),
    .probs1_address      (probs1_address),
    .probs1_write_data   (probs1_write_data),
    .probs1_read_data    (probs1_read_data),
    .byte_valid          (byte_valid),
    .byte_ready          (byte_ready),
    .byte_data           (byte_data),
    .byte_last           (byte_last),
    .coder_idle          (coder_idle)
  );

  lze_packer u_packer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .byte_valid         (byte_valid),
    .byte_ready         (byte_ready),
    .byte_data          (byte_data),
    .byte_last          (byte_last),
    .coder_idle         (coder_idle),
    .fifo_read_enable   (fifo_read_enable),
    .fifo_read_address  (fifo_read_address),
    .fifo_read_data     (fifo_read_data),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .back_idle          (back_idle),
    .block_sent         (block_sent),
    .bytes_sent         (bytes_sent)
  );

  back_sram #(.WIDTH(256), .DEPTH(256)) u_literal0 (
    .clk(clk), .ce(literal0_ce), .we(literal0_we), .address(literal0_address),
    .write_data(literal0_write_data), .read_data(literal0_read_data));
  back_sram #(.WIDTH(256), .DEPTH(256)) u_literal1 (
    .clk(clk), .ce(literal1_ce), .we(literal1_we), .address(literal1_address),
    .write_data(literal1_write_data), .read_data(literal1_read_data));
  back_sram #(.WIDTH(64), .DEPTH(256)) u_probs0 (
    .clk(clk), .ce(probs0_ce), .we(probs0_we), .address(probs0_address),
    .write_data(probs0_write_data), .read_data(probs0_read_data));
  back_sram #(.WIDTH(64), .DEPTH(256)) u_probs1 (
    .clk(clk), .ce(probs1_ce), .we(probs1_we), .address(probs1_address),
    .write_data(probs1_write_data), .read_data(probs1_read_data));
  back_fifo_ram u_output_fifo (
    .clk(clk), .read_enable(fifo_read_enable), .read_address(fifo_read_address), .read_data(fifo_read_data),
    .write_enable(fifo_write_enable), .write_address(fifo_write_address), .write_data(fifo_write_data));

  // token driver
  int   token_index;
  int   gap_left;
  int   next_index;
  int   cycle;
  int   errors;
  logic [75:0] token_word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 5) begin
      reset <= 1'b0;
    end
    if (reset_at > 0 && cycle == reset_at) begin
      reset <= 1'b1;
    end
    if (reset_at > 0 && cycle == reset_at + 4) begin
      reset <= 1'b0;
    end
    if (reset) begin
      token_valid <= 1'b0;
      token_index <= 0;
      gap_left <= 0;
    end else begin
      next_index = token_index + ((token_valid && token_ready) ? 1 : 0);
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end
      if (!token_valid || token_ready) begin
        if (gap_left == 0 && $urandom_range(99) < gap_percent) begin
          gap_left <= $urandom_range(gap_length);
          token_valid <= 1'b0;
        end else if (next_index < token_total && gap_left == 0) begin
          token_word = tokens[next_index];
          token_valid <= 1'b1;
          token_full_position <= token_word[75:60];
          token_position <= token_word[61:60];
          token_kind <= token_word[58:56];
          token_length <= token_word[52:44];
          token_distance <= token_word[40:28];
          token_rep_index <= token_word[25:24];
          token_literal <= token_word[23:16];
          token_previous <= token_word[15:8];
          token_match_byte <= token_word[7:0];
        end else begin
          token_valid <= 1'b0;
        end
      end
      token_index <= next_index;
    end
  end

  // throughput
  // A plain literal must take exactly 18 cycles from the sequencer taking it to the sequencer taking
  // the next token. The coder's token slice accepts a token at the port one token ahead, so the
  // intervals are measured where the sequencer takes the token from the slice.
  int   last_take;
  logic last_literal;
  int   literal_intervals;
  int   literal_slow;
  int   literal_worst;
  int   end_takes [$];
  int   end_positions [$];

  always @(posedge clk) begin
    if (!reset && u_coder.take_token) begin
      if (last_literal && gap_percent == 0 && stall_percent == 0) begin
        literal_intervals <= literal_intervals + 1;
        if (cycle - last_take != 18) begin
          literal_slow <= literal_slow + 1;
        end
        if (cycle - last_take > literal_worst) begin
          literal_worst <= cycle - last_take;
        end
      end
      last_take <= cycle;
      last_literal <= (u_coder.held_kind == 3'd0);
      if (u_coder.held_kind == 3'd4) begin
        end_takes.push_back(cycle);
      end
    end
    if (!reset && token_valid && token_ready && token_kind == 3'd4) begin
      end_positions.push_back(int'(token_full_position));
    end
  end

  // back-pressure seen inside
  int coder_waits;
  int packer_full;

  always @(posedge clk) begin
    if (!reset && !u_coder.slot_first && !u_coder.slot_second) begin
      coder_waits <= coder_waits + 1;
    end
    if (!reset && byte_valid && !byte_ready) begin
      packer_full <= packer_full + 1;
    end
  end

  // output checker
  int   word_index;
  int   blocks_counted;
  longint bytes_counted;
  logic held_valid;
  logic [72:0] held_beat;

  always @(posedge clk) begin
    if (reset) begin
      m_axis_tready <= 1'b0;
      stall_left <= 0;
      held_valid <= 1'b0;
      word_index <= 0;
      blocks_counted <= 0;
      bytes_counted <= 0;
    end else begin
      if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} != held_beat)) begin
        $display("ERROR cycle %0d: m_axis changed while stalled", cycle);
        errors <= errors + 1;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat <= {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (errors > 8) begin
          $display("ERROR too many errors");
          $finish;
        end else if (word_index >= word_total) begin
          $display("ERROR cycle %0d: extra word %h", cycle, m_axis_tdata);
          errors <= errors + 1;
        end else if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} != {expected[word_index][72], expected[word_index][71:0]}) begin
          $display("ERROR cycle %0d: word %0d is %b %h %h, expected %h", cycle, word_index,
                   m_axis_tlast, m_axis_tkeep, m_axis_tdata, expected[word_index]);
          errors <= errors + 1;
        end
        word_index <= word_index + 1;
      end
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        m_axis_tready <= 1'b0;
      end else if ($urandom_range(99) < stall_percent) begin
        stall_left <= $urandom_range(stall_length);
        m_axis_tready <= 1'b0;
      end else begin
        m_axis_tready <= 1'b1;
      end
      if (block_sent) begin
        blocks_counted <= blocks_counted + 1;
      end
      bytes_counted <= bytes_counted + longint'(bytes_sent);
    end
  end

  // run control
  int expected_blocks;
  longint expected_bytes;

  initial begin
    if (!$value$plusargs("tokens=%s", token_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $display("UNIT FAIL missing +tokens or +expect");
      $finish;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap_length=%d", gap_length)) gap_length = 1;
    if (!$value$plusargs("stall_length=%d", stall_length)) stall_length = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    void'($urandom(seed));
    for (int index = 0; index < MAX_TOKENS; index++) tokens[index] = '0;
    for (int index = 0; index < MAX_WORDS; index++) expected[index] = '0;
    $readmemh(token_file, tokens);
    $readmemh(expect_file, expected);
    token_total = 0;
    while (tokens[token_total][59:56] != 4'hF) token_total++;
    word_total = 0;
    expected_blocks = 0;
    expected_bytes = 0;
    while (expected[word_total][75:72] != 4'h0) begin
      if (expected[word_total][72]) expected_blocks++;
      for (int lane = 0; lane < 8; lane++) expected_bytes += longint'(expected[word_total][64 + lane]);
      word_total++;
    end
    errors = 0;

    repeat (10) @(posedge clk);
    fork
      begin
        wait (cycle > reset_at + 10 && word_index == word_total && token_index == token_total);
        repeat (20) @(posedge clk);
      end
      begin
        repeat ((token_total * 60 + 20000) * (stall_length > 0 ? 20 : 1)) @(posedge clk);
        $display("ERROR watchdog: %0d of %0d words, %0d of %0d tokens", word_index, word_total, token_index, token_total);
        errors++;
      end
    join_any
    if (!back_idle) begin
      $display("ERROR back_idle low at the end");
      errors++;
    end
    if (blocks_counted != expected_blocks || bytes_counted != expected_bytes) begin
      $display("ERROR counters %0d blocks %0d bytes, expected %0d and %0d", blocks_counted, bytes_counted,
               expected_blocks, expected_bytes);
      errors++;
    end
    $display("RESULT words %0d tokens %0d blocks %0d cycles %0d", word_index, token_index, blocks_counted, cycle);
    $display("RESULT coder_waits %0d packer_full %0d", coder_waits, packer_full);
    if (gap_percent == 0 && stall_percent == 0) begin
      $display("RESULT literal_intervals %0d slow %0d worst %0d", literal_intervals, literal_slow, literal_worst);
      if (literal_slow != 0) errors++;
      for (int block = 1; block < end_takes.size(); block++) begin
        $display("RESULT block %0d cycles_per_byte %0.4f", block,
                 real'(end_takes[block] - end_takes[block - 1]) / real'(end_positions[block]));
      end
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
