module lze_ingest (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [127:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,

  input  logic                  block_hold,
  input  logic                  heads_clear,
  input  logic                  block_release,
  output logic                  blocks_in,
  output logic                  ingest_idle,
  output logic                  beat_held,

  output logic [9:0]            lines_written,
  output logic [13:0]           insert_count,
  output logic                  insert_done,
  output logic                  block_known,
  output logic [9:0]            block_lines,

  output logic                  line_write_valid,
  output logic [8:0]            line_write_line,
  output logic [127:0]          line_write_data,

  output logic                  line_read_request,
  output logic [8:0]            line_read_line,
  input  logic                  line_read_grant,
  input  logic [255:0]          pair_data,

  output logic                  heads_ce,
  output logic                  heads_we,
  output logic [7:0]            heads_address,
  output logic [63:0]           heads_write_data,
  input  logic [63:0]           heads_read_data,

  output logic                  link_write_valid,
  output logic                  link_write_macro,
  output logic [10:0]           link_write_address,
  output logic [38:0]           link_write_data
);

  // input registers and skid beat
  logic         valid_q;
  logic         ready_previous;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         ready_q;

  // block state
  logic         block_open;
  logic         block_active;
  logic [9:0]   beat_count;

  // insertion state
  logic [12:0]  insert_position;
  logic         insert_phase;
  logic [1:0]   hash_field;
  logic [7:0]   hash_word;
  logic [13:0]  link_even;
  logic         link_pending;
  logic         link_pending_last;
  logic [127:0] line_current;
  logic [127:0] line_next;
  logic         current_valid;
  logic         next_valid;
  logic [9:0]   fetch_line;
  logic [1:0]   fetch_wait;

  // head clear
  logic         clear_pending;
  logic         clear_busy;
  logic [7:0]   clear_address;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         start_allowed;
  logic         beat_write;
  logic         beat_closes;
  logic         skid_fill;
  logic         skid_next;
  logic         open_next;
  logic         active_next;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
    if (reset) begin
      valid_q <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      valid_q <= s_axis_tvalid;
      ready_previous <= ready_q;
    end
  end

  assign in_valid = valid_q && ready_previous;
  assign s_axis_tready = ready_q;

  // beat routing
  assign beat_valid = skid_valid | in_valid;
  assign beat_data = skid_valid ? skid_data : in_data;
  assign beat_last = skid_valid ? skid_last : in_last;
  assign start_allowed = !block_active && !clear_pending && !clear_busy && !block_hold;
  assign beat_write = beat_valid && (block_open || start_allowed);
  assign beat_closes = beat_write && (beat_last || beat_count == 10'd511);
  assign skid_fill = in_valid && !beat_write;
  assign skid_next = skid_fill || (skid_valid && !beat_write);
  assign open_next = beat_write ? !beat_closes : block_open;
  assign active_next = (block_active || beat_write) && !block_release;

  assign line_write_valid = beat_write;
  assign line_write_line = beat_count[8:0];
  assign line_write_data = beat_data;

  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
    if (reset) begin
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      block_open <= 1'b0;
      block_active <= 1'b0;
      beat_count <= '0;
      lines_written <= '0;
      block_known <= 1'b0;
      block_lines <= '0;
      blocks_in <= 1'b0;
    end else begin
      skid_valid <= skid_next;

      // Between blocks ready rises only every other cycle, so at most one beat is in flight when block_hold or a
      // head clear stops the next block. That beat, or the one after a block's last beat, waits in the skid register.
      ready_q <= !skid_next && (open_next || (!active_next && !clear_pending && !clear_busy && !block_hold && !ready_q));
      block_open <= open_next;
      block_active <= active_next;
      // A block's final beat counts at its handshake: when it is written at once, or when it enters the skid
      // register (a held beat is always the first of its block, so only s_axis_tlast closes it), and not again
      // when the held beat is written.
      blocks_in <= (beat_closes && !skid_valid) || (skid_fill && in_last);
      if (block_release) begin
        beat_count <= '0;
        lines_written <= '0;
        block_known <= 1'b0;
      end else if (beat_write) begin
        beat_count <= beat_count + 10'd1;
        lines_written <= beat_count + 10'd1;
      end
      if (beat_closes) begin
        block_known <= 1'b1;
        block_lines <= beat_count + 10'd1;
      end
    end
  end

  // insertion line buffer
  logic [255:0] window;
  logic [3:0]   offset;
  logic [7:0]   byte0;
  logic [7:0]   byte1;
  logic [7:0]   byte2;
  logic [9:0]   hash;
  logic         bytes_ready;
  logic         insert_start;
  logic         insert_last;
  logic [13:0]  position_limit;
  logic         advance;
  logic         line_shift;
  logic         fetch_issue;
  logic         fetch_arrive;
  logic         current_after_shift;
  logic [127:0] fetched;

  assign window = {line_next, line_current};
  assign offset = insert_position[3:0];
  assign byte0 = window[{1'b0, offset, 3'b000} +: 8];
  assign byte1 = window[{offset + 5'd1, 3'b000} +: 8];
  assign byte2 = window[{offset + 5'd2, 3'b000} +: 8];
  assign hash = {2'b00, byte0} ^ {1'b0, byte1, 1'b0} ^ {byte2, 2'b00};

  // positions with three bytes are inserted
  assign position_limit = block_known ? {block_lines, 4'b0000} - 14'd2 : {lines_written, 4'b0000} - 14'd2;
  assign bytes_ready = current_valid && (offset <= 4'd13 || next_valid);
  assign insert_start = block_active && !insert_phase && bytes_ready && ({1'b0, insert_position} < position_limit)
                        && !(lines_written == 10'd0);
  assign insert_last = block_known && ({1'b0, insert_position} + 14'd3 == {block_lines, 4'b0000});
  assign advance = insert_phase;
  assign line_shift = advance && offset == 4'd15;

  assign fetch_issue = line_read_request && line_read_grant;
  assign fetched = fetch_line[0] ? pair_data[127:0] : pair_data[255:128];
  assign fetch_arrive = fetch_wait[1];
  assign current_after_shift = line_shift ? next_valid : current_valid;

  assign line_read_request = block_active && !fetch_wait[0] && !fetch_wait[1] && fetch_line < lines_written
                             && !(current_after_shift && (next_valid && !line_shift));
  assign line_read_line = fetch_line[8:0];

  always_ff @(posedge clk) begin
    if (line_shift) begin
      line_current <= line_next;
    end
    if (fetch_arrive) begin
      if (current_after_shift) begin
        line_next <= fetched;
      end else begin
        line_current <= fetched;
      end
    end
    if (reset || block_release) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      fetch_line <= '0;
      fetch_wait <= '0;
    end else begin
      fetch_wait <= {fetch_wait[0], fetch_issue};
      if (fetch_issue) begin
        fetch_line <= fetch_line + 10'd1;
      end
      if (fetch_arrive) begin
        current_valid <= 1'b1;
        next_valid <= current_after_shift;
      end else if (line_shift) begin
        current_valid <= next_valid;
        next_valid <= 1'b0;
      end
    end
  end

  // head read, modify and write
  logic [13:0] head_entry;
  logic [63:0] head_update;

  assign head_entry = {heads_read_data[{hash_field, 4'b1111}], heads_read_data[{hash_field, 4'b0000} +: 13]};

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (hash_field == 2'(field)) begin
        head_update[16*field +: 16] = {3'b100, insert_position};
      end else begin
        head_update[16*field +: 16] = heads_read_data[16*field +: 16];
      end
    end
  end

  always_comb begin
    heads_ce = 1'b0;
    heads_we = 1'b0;
    heads_address = hash[9:2];
    heads_write_data = head_update;
    if (clear_busy) begin
      heads_ce = 1'b1;
      heads_we = 1'b1;
      heads_address = clear_address;
      heads_write_data = '0;
    end else if (insert_phase) begin
      heads_ce = 1'b1;
      heads_we = 1'b1;
      heads_address = hash_word;
    end else if (insert_start) begin
      heads_ce = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_start) begin
      hash_field <= hash[1:0];
      hash_word <= hash[9:2];
    end
    if (insert_phase && !insert_position[0]) begin
      link_even <= head_entry;
    end
    if (insert_phase) begin
      link_write_data <= insert_position[0] ? {11'd0, head_entry, link_even}
                                            : {25'd0, head_entry};
      link_write_macro <= insert_position[1];
      link_write_address <= insert_position[12:2];
      link_pending_last <= insert_last;
    end
    if (reset || block_release) begin
      insert_position <= '0;
      insert_phase <= 1'b0;
      link_pending <= 1'b0;
      insert_count <= '0;
      insert_done <= 1'b0;
    end else begin
      insert_phase <= insert_start;
      link_pending <= insert_phase && (insert_position[0] || insert_last);
      if (advance) begin
        insert_position <= insert_position + 13'd1;
      end
      if (link_pending) begin
        insert_count <= {1'b0, link_write_address, link_write_macro, 1'b0} + 14'd2;
        insert_done <= link_pending_last;
      end
    end
  end

  assign link_write_valid = link_pending;

  // head clear after reset, after every block and on request
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clear_busy <= 1'b0;
      clear_address <= '0;
    end else begin
      if (clear_busy) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'd255) begin
          clear_busy <= 1'b0;
        end
      end else if (clear_pending && (!block_active || insert_done)) begin
        clear_busy <= 1'b1;
        clear_pending <= 1'b0;
      end
      if (heads_clear || (link_pending && link_pending_last)) begin
        clear_pending <= 1'b1;
      end
    end
  end

  // The skid register is left out of ingest_idle, so that BIST can run while a beat waits there; beat_held
  // tells that such a beat has been accepted.
  assign ingest_idle = !block_active && !in_valid && !clear_pending && !clear_busy;
  assign beat_held = skid_valid;

endmodule
