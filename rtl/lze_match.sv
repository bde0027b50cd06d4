module lze_match #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  block_release,
  input  logic                  scan_en,

  input  logic [9:0]            lines_written,
  input  logic [13:0]           insert_count,
  input  logic                  insert_done,
  input  logic                  block_known,
  input  logic [9:0]            block_lines,

  input  logic                  line_write_valid,
  input  logic [8:0]            line_write_line,
  input  logic [127:0]          line_write_data,
  input  logic                  line_read_request,
  input  logic [8:0]            line_read_line,
  output logic                  line_read_grant,
  output logic [255:0]          pair_data,

  input  logic                  link_write_valid,
  input  logic                  link_write_macro,
  input  logic [10:0]           link_write_address,
  input  logic [38:0]           link_write_data,

  output logic [3:0]            history_ce,
  output logic [3:0]            history_we,
  output logic [3:0][7:0]       history_address,
  output logic [3:0][63:0]      history_write_data,
  input  logic [3:0][63:0]      history_read_data,

  output logic [1:0]            chain_ce,
  output logic [1:0]            chain_we,
  output logic [1:0][10:0]      chain_address,
  output logic [1:0][38:0]      chain_write_data,
  input  logic [1:0][38:0]      chain_read_data,

  input  logic                  restart_valid,
  input  logic [13:0]           restart_position,
  input  logic [51:0]           restart_reps,
  input  logic [13:0]           select_position,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [12:0]           result_position,
  output logic [7:0]            result_literal,
  output logic [7:0]            result_previous,
  output logic [7:0]            result_match_byte,
  output logic                  result_rep0_hit,
  output logic [8:0]            result_rep_length,
  output logic [1:0]            result_rep_index,
  output logic [8:0]            result_match_length,
  output logic [12:0]           result_match_distance
);

  localparam int SLOTS = 20;
  localparam int LANE_BITS = $clog2(LANES);

  function automatic logic [4:0] line_slot(input logic [8:0] value);
    logic [6:0] quarter;
    quarter = value[8:2];
    for (int step = 4; step >= 0; step--) begin
      if (quarter >= (7'd5 << step)) begin
        quarter = quarter - (7'd5 << step);
      end
    end
    return {quarter[2:0], value[1:0]};
  endfunction

  function automatic logic [19:0] slot_onehot(input logic [4:0] slot);
    logic [19:0] onehot;
    onehot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == s[4:0]) begin
        onehot[s] = 1'b1;
      end
    end
    return onehot;
  endfunction

  function automatic logic [19:0] slot_ahead(input logic [19:0] onehot);
    return {onehot[18:0], onehot[19]};
  endfunction

  function automatic logic [4:0] leading_ones(input logic [15:0] equal);
    logic [4:0] count;
    count = 5'd16;
    for (int j = 15; j >= 0; j--) begin
      if (!equal[j]) begin
        count = 5'(j);
      end
    end
    return count;
  endfunction

  logic flush;
  assign flush = restart_valid || block_release;

  // history arbitration: ingest write, first step of a candidate, insertion read, refill, later steps
  // A first step wins over insertion and refill so that the dispatch path sees only the ingest write. Both wait at
  // most one position's dispatch, and neither can be shut out because a position starts only after its refill.

  logic [1:0]   write_pair;
  logic [1:0]   stage_pair;
  logic [1:0]   insert_pair;
  logic [1:0]   refill_pair;
  logic [1:0]   continue_free;
  logic [1:0]   step_pair;
  logic [8:0]   step_line [2];
  logic [1:0]   read_issued;
  logic [1:0]   read_issued_q;
  logic [1:0]   refill_request;
  logic [15:0]  refill_address;
  logic         stage_probe;
  logic         stage_issue;
  logic         stage_pipe;

  for (genvar x = 0; x < 2; x++) begin : g_bank_pair
    assign write_pair[x] = line_write_valid && line_write_line[0] == 1'(x);
    assign stage_pair[x] = stage_issue && !stage_probe && stage_pipe == 1'(x);
    assign insert_pair[x] = !write_pair[x] && !stage_pair[x] && line_read_request && line_read_line[0] == 1'(x);
    assign refill_pair[x] = !write_pair[x] && !stage_pair[x] && !insert_pair[x] && refill_request[x];
    assign continue_free[x] = !write_pair[x] && !stage_pair[x] && !insert_pair[x] && !refill_pair[x];
    assign read_issued[x] = insert_pair[x] || refill_pair[x] || step_pair[x];

    assign history_ce[2*x] = write_pair[x] || read_issued[x];
    assign history_ce[2*x+1] = write_pair[x] || read_issued[x];
    assign history_we[2*x] = write_pair[x];
    assign history_we[2*x+1] = write_pair[x];
    assign history_address[2*x] = write_pair[x] ? line_write_line[8:1]
                                  : insert_pair[x] ? line_read_line[8:1]
                                  : refill_pair[x] ? refill_address[8*x +: 8]
                                  : step_line[x][8:1];
    assign history_address[2*x+1] = history_address[2*x];
    assign history_write_data[2*x] = line_write_data[63:0];
    assign history_write_data[2*x+1] = line_write_data[127:64];

    always_ff @(posedge clk) begin
      if (read_issued_q[x]) begin
        pair_data[128*x +: 128] <= {history_read_data[2*x+1], history_read_data[2*x]};
      end
    end
  end

  assign line_read_grant = insert_pair[0] || insert_pair[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued_q <= '0;
    end else begin
      read_issued_q <= read_issued;
    end
  end

  // search position and reps

  logic [13:0]  search_position;
  logic [12:0]  reps [4];
  logic [13:0]  block_size;

  assign block_size = {block_lines, 4'b0000};

  // collector slots, one per position in flight

  logic [1:0]   slot_active;
  logic [12:0]  slot_position [2];
  logic [3:0]   slot_rep_taken [2];
  logic [11:0]  slot_done [2];
  logic [8:0]   slot_length [2][12];
  logic [12:0]  slot_distance [2][8];
  logic [1:0]   slot_walk_done;
  logic [3:0]   slot_chain_count [2];
  logic [1:0]   slot_probe_done;
  logic [7:0]   slot_literal [2];
  logic [7:0]   slot_previous [2];
  logic [7:0]   slot_match_byte [2];
  logic [3:0]   slot_scan [2];
  logic [8:0]   slot_rep_length [2];
  logic [1:0]   slot_rep_index [2];
  logic [8:0]   slot_match_length [2];
  logic [12:0]  slot_match_distance [2];
  logic [1:0]   slot_final;
  logic         allocate_slot;
  logic         retire_slot;

  // dispatcher

  logic         dispatch_active;
  logic         dispatch_slot;
  logic [12:0]  dispatch_position;
  logic [8:0]   dispatch_limit;
  logic [4:0]   dispatch_line_slot;
  logic         dispatch_probe;
  logic [3:0]   dispatch_reps;
  logic [12:0]  dispatch_rep_candidate [4];
  logic [3:0]   dispatch_chain_count;

  // staged item, issued to a pipe the cycle after it is formed

  logic         stage_valid;
  logic         stage_first;
  logic         stage_slot;
  logic [3:0]   stage_index;
  logic [8:0]   stage_line;
  logic [3:0]   stage_offset;
  logic [3:0]   stage_shift;
  logic [19:0]  stage_window;
  logic [9:0]   stage_reach;
  logic [4:0]   stage_steps;

  // lanes

  logic [LANES-1:0] lane_busy;
  logic [1:0]       lane_generation [LANES];
  logic [LANES-1:0] lane_slot;
  logic [3:0]       lane_index [LANES];
  logic [3:0]       lane_offset [LANES];
  logic [3:0]       lane_shift [LANES];
  logic [4:0]       lane_steps [LANES];
  logic [4:0]       lane_issued [LANES];
  logic [4:0]       lane_decided [LANES];
  logic [8:0]       lane_line [LANES];
  logic [19:0]      lane_window [LANES];
  logic [9:0]       lane_reach [LANES];

  // compare pipes, one per bank pair

  logic [1:0]           a_valid;
  logic [1:0]           a_probe;
  logic [1:0]           a_first;
  logic                 a_probe_slot;
  logic [LANE_BITS-1:0] a_lane [2];
  logic [1:0]           a_generation [2];
  logic [4:0]           a_step [2];
  logic [3:0]           a_offset [2];
  logic [15:0]          a_shift_hot [2];
  logic [4:0]           a_room [2];
  logic [39:0]          a_select;
  logic [1:0]           a_first_odd;

  logic [1:0]           b_valid;
  logic [1:0]           b_probe;
  logic [1:0]           b_first;
  logic                 b_probe_slot;
  logic [LANE_BITS-1:0] b_lane [2];
  logic [1:0]           b_generation [2];
  logic [4:0]           b_step [2];
  logic [3:0]           b_offset [2];
  logic [4:0]           b_room [2];
  logic [127:0]         b_window [2];

  logic [1:0]           c_valid;
  logic [1:0]           c_first;
  logic [LANE_BITS-1:0] c_lane [2];
  logic [1:0]           c_generation [2];
  logic [4:0]           c_step [2];
  logic [3:0]           c_offset [2];
  logic [15:0]          c_equal [2];
  logic [7:0]           c_match_byte [2];

  // lookahead

  logic [9:0]   low_line;
  logic [9:0]   resident_lines;
  logic [1:0]   refill_grant;
  logic [511:0] read_lines;

  // a restart lands beyond the selector's position and its probe reads one byte back
  always_ff @(posedge clk) begin
    if (reset || block_release) begin
      low_line <= '0;
    end else begin
      low_line <= select_position == 14'd0 ? 10'd0 : 10'((select_position - 14'd1) >> 4);
    end
  end
  assign refill_grant = refill_pair;

  lze_lookahead u_lookahead (
    .clk            (clk),
    .reset          (reset),
    .block_release  (block_release),
    .scan_en        (scan_en),
    .lines_written  (lines_written),
    .low_line       (low_line),
    .resident_lines (resident_lines),
    .refill_request (refill_request),
    .refill_address (refill_address),
    .refill_grant   (refill_grant),
    .pair_data      (pair_data),
    .read_select    (a_select),
    .read_first_odd (a_first_odd),
    .read_lines     (read_lines)
  );

  // chain walker

  logic         walk_start;
  logic         walk_abort;
  logic         walk_idle;
  logic         candidate_valid;
  logic [12:0]  candidate_position;
  logic         candidate_pop;

  lze_chain_walk u_chain_walk (
    .clk                (clk),
    .reset              (reset),
    .start              (walk_start),
    .start_position     (search_position[12:0]),
    .start_has_chain    (search_position < insert_count),
    .abort              (walk_abort),
    .walk_idle          (walk_idle),
    .candidate_valid    (candidate_valid),
    .candidate_position (candidate_position),
    .candidate_pop      (candidate_pop),
    .link_write_valid   (link_write_valid),
    .link_write_macro   (link_write_macro),
    .link_write_address (link_write_address),
    .link_write_data    (link_write_data),
    .chain_ce           (chain_ce),
    .chain_we           (chain_we),
    .chain_address      (chain_address),
    .chain_write_data   (chain_write_data),
    .chain_read_data    (chain_read_data)
  );

  // position start

  logic         position_inserted;
  logic         position_inside;
  logic [9:0]   lines_ahead;
  logic [9:0]   lines_needed;
  logic         position_ready;
  logic [3:0]   rep_taken;
  logic [13:0]  remaining;
  logic [8:0]   position_limit;

  assign position_inside = !block_known || search_position < block_size;
  assign position_inserted = search_position < insert_count || (insert_done && position_inside);
  assign lines_ahead = 10'((search_position + 14'd287) >> 4) + 10'd1;
  assign lines_needed = block_known && lines_ahead > block_lines ? block_lines : lines_ahead;
  assign position_ready = position_inside && position_inserted && resident_lines >= lines_needed;
  assign walk_start = !flush && !dispatch_active && !slot_active[allocate_slot] && walk_idle && !candidate_valid
                      && position_ready;
  assign remaining = block_size - search_position;
  assign position_limit = (!block_known || remaining > 14'd273) ? 9'd273 : remaining[8:0];

  // a rep equal to an earlier one has the same length and never wins, so it is not compared
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rep_taken[i] = {1'b0, reps[i]} <= search_position;
      for (int j = 0; j < i; j++) begin
        if (reps[j] == reps[i]) begin
          rep_taken[i] = 1'b0;
        end
      end
    end
  end

  // staged item formation

  logic         stage_free;
  logic         stage_select;
  logic         form_probe;
  logic         form_rep;
  logic         form_chain;
  logic         form_end;
  logic [1:0]   rep_pick;
  logic [12:0]  form_candidate;
  logic [3:0]   form_shift;
  logic [3:0]   form_offset;
  logic [4:0]   form_slot;
  logic [4:0]   previous_slot;
  logic [3:0]   probe_shift;
  logic [9:0]   form_reach;
  logic         dispatch_cancel;

  assign dispatch_cancel = slot_final[dispatch_slot];
  assign stage_free = !stage_valid || stage_issue;
  assign form_probe = dispatch_active && !dispatch_cancel && stage_free && dispatch_probe;
  assign form_rep = dispatch_active && !dispatch_cancel && stage_free && !dispatch_probe && dispatch_reps != 4'd0;
  assign form_chain = dispatch_active && !dispatch_cancel && stage_free && !dispatch_probe && dispatch_reps == 4'd0
                      && candidate_valid;
  assign form_end = dispatch_active && !dispatch_probe && dispatch_reps == 4'd0 && !candidate_valid && walk_idle;
  assign candidate_pop = form_chain;
  assign walk_abort = flush || (dispatch_active && dispatch_cancel);

  always_comb begin
    rep_pick = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (dispatch_reps[i]) begin
        rep_pick = 2'(i);
      end
    end
  end

  assign form_candidate = form_rep ? dispatch_rep_candidate[rep_pick] : candidate_position;
  assign form_shift = dispatch_position[3:0] - form_candidate[3:0];
  assign form_offset = form_candidate[3:0];
  assign previous_slot = dispatch_line_slot == 5'd0 ? 5'd19 : dispatch_line_slot - 5'd1;
  assign form_slot = form_offset > dispatch_position[3:0] ? previous_slot : dispatch_line_slot;
  assign probe_shift = dispatch_position == 13'd0 ? 4'd0 : dispatch_position[3:0] - 4'd1;
  assign form_reach = {1'b0, dispatch_limit} + {6'd0, form_offset};

  always_ff @(posedge clk) begin
    if (form_probe) begin
      stage_probe <= 1'b1;
      stage_first <= dispatch_position == 13'd0;
      stage_slot <= dispatch_slot;
      stage_shift <= probe_shift;
      stage_window <= slot_onehot(dispatch_position[3:0] == 4'd0 && dispatch_position != 13'd0 ? previous_slot
                                                                                              : dispatch_line_slot);
    end else if (form_rep || form_chain) begin
      stage_probe <= 1'b0;
      stage_first <= form_rep && rep_pick == 2'd0;
      stage_slot <= dispatch_slot;
      stage_index <= form_rep ? {2'b00, rep_pick} : 4'd4 + dispatch_chain_count;
      stage_line <= form_candidate[12:4];
      stage_offset <= form_offset;
      stage_shift <= form_shift;
      stage_window <= slot_onehot(form_slot);
      stage_reach <= form_reach;
      stage_steps <= 5'((form_reach + 10'd15) >> 4);
    end
    if (reset || flush) begin
      stage_valid <= 1'b0;
    end else if (form_probe || form_rep || form_chain) begin
      stage_valid <= 1'b1;
    end else if (stage_issue || (stage_valid && slot_final[stage_slot])) begin
      stage_valid <= 1'b0;
    end
  end

  // lane issue

  logic                 free_found;
  logic [LANE_BITS-1:0] free_lane;
  logic [LANES-1:0]     lane_wants;
  logic [1:0]           continue_found;
  logic [LANE_BITS-1:0] continue_lane [2];
  logic [1:0]           continue_issue;
  logic [19:0]          issue_window [2];

  always_comb begin
    free_found = 1'b0;
    free_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!lane_busy[l]) begin
        free_found = 1'b1;
        free_lane = LANE_BITS'(l);
      end
    end
  end

  // pipe selection uses registers only, so the lookahead read does not wait for the bank arbitration
  assign stage_pipe = stage_probe ? 1'b0 : stage_line[0];
  assign stage_select = stage_valid && !slot_final[stage_slot] && (stage_probe || free_found);
  assign stage_issue = stage_select && (stage_probe || !write_pair[stage_line[0]]);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_wants[l] = lane_busy[l] && lane_issued[l] != lane_steps[l];
    end
    for (int x = 0; x < 2; x++) begin
      continue_found[x] = 1'b0;
      continue_lane[x] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (lane_wants[l] && lane_line[l][0] == x[0]) begin
          continue_found[x] = 1'b1;
          continue_lane[x] = LANE_BITS'(l);
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      continue_issue[x] = continue_found[x] && continue_free[x] && !(stage_select && stage_pipe == x[0]);
      step_pair[x] = (stage_issue && !stage_probe && stage_pipe == x[0]) || continue_issue[x];
      step_line[x] = (stage_select && stage_pipe == x[0]) ? stage_line : lane_line[continue_lane[x]];
      issue_window[x] = (stage_select && stage_pipe == x[0]) ? stage_window : lane_window[continue_lane[x]];
    end
  end

  // lane state

  logic [1:0]   decide;
  logic [1:0]   decide_done;
  logic [4:0]   decide_count [2];
  logic [8:0]   decide_length [2];
  logic [LANES-1:0] lane_new;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_new[l] = stage_issue && !stage_probe && free_lane == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_new[l]) begin
        lane_slot[l] <= stage_slot;
        lane_index[l] <= stage_index;
        lane_offset[l] <= stage_offset;
        lane_shift[l] <= stage_shift;
        lane_steps[l] <= stage_steps;
        lane_reach[l] <= stage_reach;
        lane_issued[l] <= 5'd1;
        lane_decided[l] <= 5'd0;
        lane_line[l] <= stage_line + 9'd1;
        lane_window[l] <= slot_ahead(stage_window);
      end else begin
        for (int x = 0; x < 2; x++) begin
          if (continue_issue[x] && continue_lane[x] == LANE_BITS'(l)) begin
            lane_issued[l] <= lane_issued[l] + 5'd1;
            lane_line[l] <= lane_line[l] + 9'd1;
            lane_window[l] <= slot_ahead(lane_window[l]);
          end
          if (decide[x] && !decide_done[x] && c_lane[x] == LANE_BITS'(l)) begin
            lane_decided[l] <= lane_decided[l] + 5'd1;
          end
        end
      end
    end
    if (reset) begin
      lane_busy <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_generation[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_new[l]) begin
          lane_busy[l] <= !flush;
          lane_generation[l] <= lane_generation[l] + 2'd1;
        end else if (flush || slot_final[lane_slot[l]]) begin
          lane_busy[l] <= 1'b0;
        end else begin
          for (int x = 0; x < 2; x++) begin
            if (decide[x] && decide_done[x] && c_lane[x] == LANE_BITS'(l)) begin
              lane_busy[l] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // pipe stage a: issue, and the lookahead pair selected for stage b

  always_ff @(posedge clk) begin
    a_probe_slot <= stage_slot;
    for (int x = 0; x < 2; x++) begin
      if (stage_select && stage_pipe == x[0]) begin
        a_probe[x] <= stage_probe;
        a_first[x] <= stage_first;
        a_lane[x] <= free_lane;
        a_generation[x] <= lane_generation[free_lane] + 2'd1;
        a_step[x] <= 5'd0;
        a_offset[x] <= stage_offset;
        a_shift_hot[x] <= 16'd1 << stage_shift;
        a_room[x] <= stage_reach > 10'd15 ? 5'd16 : stage_reach[4:0];
      end else begin
        a_probe[x] <= 1'b0;
        a_first[x] <= 1'b0;
        a_lane[x] <= continue_lane[x];
        a_generation[x] <= lane_generation[continue_lane[x]];
        a_step[x] <= lane_issued[continue_lane[x]];
        a_offset[x] <= lane_offset[continue_lane[x]];
        a_shift_hot[x] <= 16'd1 << lane_shift[continue_lane[x]];
        a_room[x] <= (lane_reach[continue_lane[x]] - {lane_issued[continue_lane[x]], 4'b0000}) > 10'd15 ? 5'd16
                     : 5'(lane_reach[continue_lane[x]] - {lane_issued[continue_lane[x]], 4'b0000});
      end
      a_select[20*x +: 20] <= issue_window[x] | slot_ahead(issue_window[x]);
      a_first_odd[x] <= |(issue_window[x] & 20'hAAAAA);
    end
    if (reset || flush) begin
      a_valid <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        a_valid[x] <= (stage_issue && stage_pipe == x[0]) || continue_issue[x];
      end
    end
  end

  // pipe stage b: history data arrives, lookahead line pair read and aligned

  // byte funnel
  // The shift is held one-hot, so that each of its 16 registers selects one byte offset for the
  // 128 window bits of its pipe. A binary shift fanned its low bit out to about a thousand
  // multiplexers through a chain of buffers, the second worst path at global route (run route-1).
  logic [127:0] funnel [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      funnel[x] = '0;
      for (int j = 0; j < 16; j++) begin
        for (int k = 0; k < 16; k++) begin
          funnel[x][8*j +: 8] = funnel[x][8*j +: 8] | ({8{a_shift_hot[x][k]}} & read_lines[256*x + 8*(k + j) +: 8]);
        end
      end
    end
  end


  always_ff @(posedge clk) begin
    b_probe_slot <= a_probe_slot;
    for (int x = 0; x < 2; x++) begin
      b_window[x] <= funnel[x];
      b_probe[x] <= a_probe[x];
      b_first[x] <= a_first[x];
      b_lane[x] <= a_lane[x];
      b_generation[x] <= a_generation[x];
      b_step[x] <= a_step[x];
      b_offset[x] <= a_offset[x];
      b_room[x] <= a_room[x];
    end
    if (reset || flush) begin
      b_valid <= '0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // pipe stage c: byte compare

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int j = 0; j < 16; j++) begin
        if (b_step[x] == 5'd0 && j < b_offset[x]) begin
          c_equal[x][j] <= 1'b1;
        end else if (j >= b_room[x]) begin
          c_equal[x][j] <= 1'b0;
        end else begin
          c_equal[x][j] <= pair_data[128*x + 8*j +: 8] == b_window[x][8*j +: 8];
        end
      end
      c_match_byte[x] <= pair_data[128*x + 8*b_offset[x] +: 8];
      c_first[x] <= b_first[x];
      c_lane[x] <= b_lane[x];
      c_generation[x] <= b_generation[x];
      c_step[x] <= b_step[x];
      c_offset[x] <= b_offset[x];
    end
    if (reset || flush) begin
      c_valid <= '0;
    end else begin
      c_valid <= b_valid & ~b_probe;
    end
  end

  // decision
  // Steps issued beyond a mismatch, or for a candidate that was cancelled, fail the generation or step check here.

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      decide[x] = c_valid[x] && lane_busy[c_lane[x]] && lane_generation[c_lane[x]] == c_generation[x]
                  && lane_decided[c_lane[x]] == c_step[x];
      decide_count[x] = leading_ones(c_equal[x]);
      decide_done[x] = decide_count[x] != 5'd16 || c_step[x] + 5'd1 == lane_steps[c_lane[x]];
      decide_length[x] = 9'({c_step[x], 4'b0000} + {4'd0, decide_count[x]} - {5'd0, c_offset[x]});
    end
  end

  // collection in candidate order

  logic         position_start;
  logic         retire;

  assign position_start = walk_start;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (position_start && allocate_slot == s[0]) begin
        slot_position[s] <= search_position[12:0];
        slot_rep_taken[s] <= rep_taken;
        slot_done[s] <= '0;
        slot_walk_done[s] <= 1'b0;
        slot_probe_done[s] <= 1'b0;
        slot_scan[s] <= '0;
        slot_rep_length[s] <= '0;
        slot_rep_index[s] <= '0;
        slot_match_length[s] <= '0;
        slot_match_distance[s] <= '0;
        slot_match_byte[s] <= '0;
        slot_final[s] <= 1'b0;
      end else begin
        if (form_end && dispatch_slot == s[0]) begin
          slot_walk_done[s] <= 1'b1;
          slot_chain_count[s] <= dispatch_chain_count;
        end
        if (form_chain && dispatch_slot == s[0]) begin
          slot_distance[s][dispatch_chain_count[2:0]] <= dispatch_position - candidate_position;
        end
        for (int x = 0; x < 2; x++) begin
          if (decide[x] && lane_slot[c_lane[x]] == s[0]) begin
            if (decide_done[x]) begin
              slot_done[s][lane_index[c_lane[x]]] <= 1'b1;
              slot_length[s][lane_index[c_lane[x]]] <= decide_length[x];
            end
            if (c_first[x] && c_step[x] == 5'd0) begin
              slot_match_byte[s] <= c_match_byte[x];
            end
          end
        end
        if (b_valid[0] && b_probe[0] && b_probe_slot == s[0]) begin
          slot_probe_done[s] <= 1'b1;
          slot_literal[s] <= b_first[0] ? b_window[0][7:0] : b_window[0][15:8];
          slot_previous[s] <= b_first[0] ? 8'd0 : b_window[0][7:0];
        end

        // scan the next candidate in order
        // The first candidate of nice length makes the slot final, which cancels the later candidates still in lanes.
        if (slot_active[s] && !slot_final[s]) begin
          if (slot_scan[s] == 4'd12) begin
            slot_final[s] <= 1'b1;
          end else if (slot_scan[s] < 4'd4) begin
            if (!slot_rep_taken[s][slot_scan[s][1:0]]) begin
              slot_scan[s] <= slot_scan[s] + 4'd1;
            end else if (slot_done[s][slot_scan[s]]) begin
              if (slot_length[s][slot_scan[s]] > slot_rep_length[s]) begin
                slot_rep_length[s] <= slot_length[s][slot_scan[s]];
                slot_rep_index[s] <= slot_scan[s][1:0];
              end
              if (slot_length[s][slot_scan[s]] >= 9'd64) begin
                slot_final[s] <= 1'b1;
              end
              slot_scan[s] <= slot_scan[s] + 4'd1;
            end
          end else if (slot_done[s][slot_scan[s]]) begin
            if (slot_length[s][slot_scan[s]] > slot_match_length[s]) begin
              slot_match_length[s] <= slot_length[s][slot_scan[s]];
              slot_match_distance[s] <= slot_distance[s][3'(slot_scan[s] - 4'd4)];
            end
            if (slot_length[s][slot_scan[s]] >= 9'd64) begin
              slot_final[s] <= 1'b1;
            end
            slot_scan[s] <= slot_scan[s] + 4'd1;
          end else if (slot_walk_done[s] && slot_scan[s] - 4'd4 >= slot_chain_count[s]) begin
            slot_final[s] <= 1'b1;
          end
        end
      end
    end
    if (reset || flush) begin
      slot_active <= '0;
      allocate_slot <= 1'b0;
      retire_slot <= 1'b0;
    end else begin
      if (position_start) begin
        slot_active[allocate_slot] <= 1'b1;
        allocate_slot <= !allocate_slot;
      end
      if (retire) begin
        slot_active[retire_slot] <= 1'b0;
        retire_slot <= !retire_slot;
      end
    end
  end

  // dispatcher state

  always_ff @(posedge clk) begin
    if (position_start) begin
      dispatch_slot <= allocate_slot;
      dispatch_position <= search_position[12:0];
      dispatch_limit <= position_limit;
      dispatch_line_slot <= line_slot(search_position[12:4]);
      for (int i = 0; i < 4; i++) begin
        dispatch_rep_candidate[i] <= search_position[12:0] - reps[i];
      end
    end
    if (reset || flush) begin
      dispatch_active <= 1'b0;
      dispatch_probe <= 1'b0;
      dispatch_reps <= '0;
      dispatch_chain_count <= '0;
    end else if (position_start) begin
      dispatch_active <= 1'b1;
      dispatch_probe <= 1'b1;
      dispatch_reps <= rep_taken;
      dispatch_chain_count <= '0;
    end else begin
      if (form_probe) begin
        dispatch_probe <= 1'b0;
      end
      if (form_rep) begin
        dispatch_reps[rep_pick] <= 1'b0;
      end
      if (form_chain) begin
        dispatch_chain_count <= dispatch_chain_count + 4'd1;
      end
      if (form_end || (dispatch_active && dispatch_cancel)) begin
        dispatch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || block_release) begin
      search_position <= '0;
      for (int i = 0; i < 4; i++) begin
        reps[i] <= 13'd1;
      end
    end else if (restart_valid) begin
      search_position <= restart_position;
      for (int i = 0; i < 4; i++) begin
        reps[i] <= restart_reps[13*i +: 13];
      end
    end else if (position_start) begin
      search_position <= search_position + 14'd1;
    end
  end

  // results in position order

  logic [1:0]   fifo_valid;
  logic [70:0]  fifo_entry [2];
  logic [70:0]  retire_entry;
  logic         retire_rep0_hit;
  logic         retire_rep0_taken;
  logic [8:0]   retire_rep0_length;

  assign retire = slot_active[retire_slot] && slot_final[retire_slot] && slot_probe_done[retire_slot]
                  && !(fifo_valid[1] && !(result_ready && fifo_valid[0]));
  assign retire_rep0_taken = slot_rep_taken[retire_slot][0];
  assign retire_rep0_length = slot_length[retire_slot][0];
  assign retire_rep0_hit = retire_rep0_taken && retire_rep0_length != 9'd0;
  assign retire_entry = {slot_position[retire_slot], slot_literal[retire_slot], slot_previous[retire_slot],
                         slot_match_byte[retire_slot], retire_rep0_hit, slot_rep_length[retire_slot],
                         slot_rep_index[retire_slot], slot_match_length[retire_slot],
                         slot_match_distance[retire_slot]};

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      fifo_valid <= '0;
    end else begin
      if (result_ready && fifo_valid[0]) begin
        fifo_entry[0] <= fifo_entry[1];
        fifo_valid[0] <= fifo_valid[1];
        fifo_valid[1] <= 1'b0;
        if (retire) begin
          if (fifo_valid[1]) begin
            fifo_entry[1] <= retire_entry;
            fifo_valid[1] <= 1'b1;
          end else begin
            fifo_entry[0] <= retire_entry;
            fifo_valid[0] <= 1'b1;
          end
        end
      end else if (retire) begin
        if (fifo_valid[0]) begin
          fifo_entry[1] <= retire_entry;
          fifo_valid[1] <= 1'b1;
        end else begin
          fifo_entry[0] <= retire_entry;
          fifo_valid[0] <= 1'b1;
        end
      end
    end
  end

  assign result_valid = fifo_valid[0];
  assign {result_position, result_literal, result_previous, result_match_byte, result_rep0_hit, result_rep_length,
          result_rep_index, result_match_length, result_match_distance} = fifo_entry[0];

endmodule
