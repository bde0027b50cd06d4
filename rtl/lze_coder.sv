module lze_coder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         token_valid,
  output logic         token_ready,
  input  logic [2:0]   token_kind,
  input  logic [8:0]   token_length,
  input  logic [12:0]  token_distance,
  input  logic [1:0]   token_rep_index,
  input  logic [7:0]   token_literal,
  input  logic [7:0]   token_previous,
  input  logic [7:0]   token_match_byte,
  input  logic [1:0]   token_position,

  output logic         literal0_ce,
  output logic         literal0_we,
  output logic [7:0]   literal0_address,
  output logic [255:0] literal0_write_data,
  input  logic [255:0] literal0_read_data,

  output logic         literal1_ce,
  output logic         literal1_we,
  output logic [7:0]   literal1_address,
  output logic [255:0] literal1_write_data,
  input  logic [255:0] literal1_read_data,

  output logic         probs0_ce,
  output logic         probs0_we,
  output logic [7:0]   probs0_address,
  output logic [63:0]  probs0_write_data,
  input  logic [63:0]  probs0_read_data,

  output logic         probs1_ce,
  output logic         probs1_we,
  output logic [7:0]   probs1_address,
  output logic [63:0]  probs1_write_data,
  input  logic [63:0]  probs1_read_data,

  output logic         byte_valid,
  input  logic         byte_ready,
  output logic [7:0]   byte_data,
  output logic         byte_last,

  output logic         coder_idle
);

  localparam logic [2:0] TOKEN_LITERAL = 3'd0;
  localparam logic [2:0] TOKEN_MATCH = 3'd1;
  localparam logic [2:0] TOKEN_REP = 3'd2;
  localparam logic [2:0] TOKEN_SHORT_REP = 3'd3;
  localparam logic [2:0] TOKEN_END = 3'd4;

  localparam logic [1:0] KIND_PROBABILITY = 2'd0;
  localparam logic [1:0] KIND_DIRECT = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  localparam logic SPACE_LITERAL = 1'b0;
  localparam logic SPACE_OTHER = 1'b1;

  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_IS_MATCH = 4'd1;
  localparam logic [3:0] STEP_IS_REP = 4'd2;
  localparam logic [3:0] STEP_REP_G0 = 4'd3;
  localparam logic [3:0] STEP_REP_G1 = 4'd4;
  localparam logic [3:0] STEP_REP_G2 = 4'd5;
  localparam logic [3:0] STEP_REP0_LONG = 4'd6;
  localparam logic [3:0] STEP_CHOICE = 4'd7;
  localparam logic [3:0] STEP_CHOICE2 = 4'd8;
  localparam logic [3:0] STEP_LENGTH = 4'd9;
  localparam logic [3:0] STEP_SLOT = 4'd10;
  localparam logic [3:0] STEP_SPECIAL = 4'd11;
  localparam logic [3:0] STEP_DIRECT = 4'd12;
  localparam logic [3:0] STEP_ALIGN = 4'd13;
  localparam logic [3:0] STEP_LITERAL = 4'd14;
  localparam logic [3:0] STEP_FLUSH = 4'd15;

  // slot timing
  // A decision takes a slot of two cycles. The first cycle issues probability reads and multiplies,
  // the second captures read data, updates low and range and moves the pipeline. A slot starts only
  // when the range coder has room for its shift event, otherwise the pipeline waits between slots.
  logic slot_second;
  logic slot_first;
  logic room;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_first <= 1'b0;
      slot_second <= 1'b0;
    end else begin
      slot_second <= slot_first;
      slot_first <= (slot_second | ~slot_first) & room;
    end
  end

  // token slice
  // The token crosses from the front end's band into the coder's, and the distance slot logic
  // behind it made the worst path at global route (run route-1). The slice takes the crossing
  // on a register of its own next to the coder. A token moves in during the cycle that the
  // sequencer takes the one ahead of it, so the slice costs one cycle of latency and no
  // throughput, and the engine is idle only once the slice is empty.
  logic        held_valid;
  logic [2:0]  held_kind;
  logic [8:0]  held_length;
  logic [12:0] held_distance;
  logic [1:0]  held_rep_index;
  logic [7:0]  held_literal;
  logic [7:0]  held_previous;
  logic [7:0]  held_match_byte;
  logic [1:0]  held_position;
  logic        sequencer_ready;

  assign token_ready = ~held_valid | sequencer_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (token_ready) begin
      held_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (token_ready & token_valid) begin
      held_kind <= token_kind;
      held_length <= token_length;
      held_distance <= token_distance;
      held_rep_index <= token_rep_index;
      held_literal <= token_literal;
      held_previous <= token_previous;
      held_match_byte <= token_match_byte;
      held_position <= token_position;
    end
  end

  // token held by the sequencer
  logic [3:0]  state;
  logic [3:0]  step;
  logic [2:0]  kind;
  logic [1:0]  rep_index;
  logic [1:0]  position_state;
  logic        literal_macro;
  logic [7:0]  literal_base;
  logic [7:0]  literal_bits;
  logic [7:0]  match_bits;
  logic        matched;
  logic [8:0]  length_symbol;
  logic [15:0] distance_bits;
  logic [5:0]  slot;
  logic [4:0]  footer;
  logic [6:0]  special_base;
  logic [7:0]  node;
  logic [4:0]  count;
  logic [7:0]  tree_bits;
  logic        length_high;
  logic        length_mid;

  // distance slot of the incoming token
  logic [12:0] incoming_value;
  logic [3:0]  incoming_top;
  logic [5:0]  incoming_slot;
  logic [4:0]  incoming_footer;
  logic [6:0]  incoming_base;
  logic [6:0]  incoming_special;

  assign incoming_value = held_distance - 13'd1;

  always_comb begin
    incoming_top = 4'd0;
    for (int bit_index = 1; bit_index < 13; bit_index++) begin
      if (incoming_value[bit_index]) begin
        incoming_top = 4'(bit_index);
      end
    end
  end

  always_comb begin
    if (held_kind == TOKEN_END) begin
      incoming_slot = 6'd63;
    end else if (incoming_value[12:2] == 11'd0) begin
      incoming_slot = {4'd0, incoming_value[1:0]};
    end else begin
      incoming_slot = {1'b0, incoming_top, incoming_value[incoming_top - 4'd1]};
    end
  end

  assign incoming_footer = 5'(incoming_slot[5:1]) - 5'd1;
  assign incoming_base = {5'd0, 1'b1, incoming_slot[0]} << incoming_footer;
  assign incoming_special = incoming_base - {1'b0, incoming_slot} - 7'd1;

  // state transitions
  logic [3:0] state_after;

  always_comb begin
    case (kind)
      TOKEN_LITERAL: begin
        if (state < 4'd4) begin
          state_after = 4'd0;
        end else if (state < 4'd10) begin
          state_after = state - 4'd3;
        end else begin
          state_after = state - 4'd6;
        end
      end
      TOKEN_MATCH: state_after = (state < 4'd7) ? 4'd7 : 4'd10;
      TOKEN_REP: state_after = (state < 4'd7) ? 4'd8 : 4'd11;
      TOKEN_SHORT_REP: state_after = (state < 4'd7) ? 4'd9 : 4'd11;
      default: state_after = 4'd0;
    endcase
  end

  // decision of the current step
  logic        next_kind_rep;
  logic        decision_valid;
  logic [1:0]  decision_kind;
  logic        decision_space;
  logic [10:0] decision_other;
  logic [9:0]  literal_index;
  logic        decision_bit;
  logic        decision_last;
  logic        token_done;
  logic [3:0]  direct_index;
  logic        is_rep_token;

  assign is_rep_token = (kind == TOKEN_REP);
  assign next_kind_rep = (kind == TOKEN_REP) | (kind == TOKEN_SHORT_REP);
  assign direct_index = count[3:0] + 4'd3;
  assign literal_index = {matched & match_bits[7], matched & ~match_bits[7], node};

  always_comb begin
    decision_valid = 1'b1;
    decision_kind = KIND_PROBABILITY;
    decision_space = SPACE_OTHER;
    decision_other = '0;
    decision_bit = 1'b0;
    decision_last = 1'b0;
    token_done = 1'b0;
    case (step)
      STEP_IDLE: begin
        decision_valid = 1'b0;
      end
      STEP_IS_MATCH: begin
        decision_other = {1'b0, 2'b11, 2'b10, state, position_state};
        decision_bit = (kind != TOKEN_LITERAL);
      end
      STEP_IS_REP: begin
        decision_other = {1'b1, 6'b001001, state};
        decision_bit = next_kind_rep;
      end
      STEP_REP_G0: begin
        decision_other = {1'b1, 6'b001010, state};
        decision_bit = is_rep_token & (rep_index != 2'd0);
      end
      STEP_REP_G1: begin
        decision_other = {1'b1, 6'b001011, state};
        decision_bit = (rep_index != 2'd1);
      end
      STEP_REP_G2: begin
        decision_other = {1'b1, 6'b001100, state};
        decision_bit = rep_index[0];
      end
      STEP_REP0_LONG: begin
        decision_other = {1'b0, 2'b11, 2'b11, state, position_state};
        decision_bit = is_rep_token;
        token_done = ~is_rep_token;
      end
      STEP_CHOICE: begin
        decision_other = {1'b1, 6'b001101, 2'b00, is_rep_token, 1'b0};
        decision_bit = (length_symbol >= 9'd8);
      end
      STEP_CHOICE2: begin
        decision_other = {1'b1, 6'b001101, 2'b00, is_rep_token, 1'b1};
        decision_bit = (length_symbol >= 9'd16);
      end
      STEP_LENGTH: begin
        if (length_high) begin
          decision_other = {1'b0, ~is_rep_token, is_rep_token, node};
        end else begin
          decision_other = {1'b0, 2'b11, 1'b0, is_rep_token, length_mid, position_state, node[2:0]};
        end
        decision_bit = tree_bits[7];
        token_done = (count == 5'd1) & is_rep_token;
      end
      STEP_SLOT: begin
        decision_other = {1'b0, 2'b00, (length_symbol > 9'd3) ? 2'd3 : length_symbol[1:0], node[5:0]};
        decision_bit = tree_bits[7];
        token_done = (count == 5'd1) & (slot < 6'd4);
      end
      STEP_SPECIAL: begin
        decision_other = {1'b1, 3'b000, special_base + node[6:0]};
        decision_bit = distance_bits[0];
        token_done = (count == 5'd1);
      end
      STEP_DIRECT: begin
        decision_kind = KIND_DIRECT;
        decision_bit = distance_bits[direct_index];
      end
      STEP_ALIGN: begin
        decision_other = {1'b1, 6'b001000, node[3:0]};
        decision_bit = distance_bits[0];
        token_done = (count == 5'd1) & (kind != TOKEN_END);
      end
      STEP_LITERAL: begin
        decision_space = SPACE_LITERAL;
        decision_bit = literal_bits[7];
        token_done = (count == 5'd1);
      end
      STEP_FLUSH: begin
        decision_kind = KIND_FLUSH;
        decision_last = (count == 5'd1);
        token_done = (count == 5'd1);
      end
      default: begin
        decision_valid = 1'b0;
      end
    endcase
  end

  // token handshake
  logic take_token;

  assign sequencer_ready = slot_second & ((step == STEP_IDLE) | token_done);
  assign take_token = sequencer_ready & held_valid;

  // sequencer
  logic [7:0] node_next;

  assign node_next = {node[6:0], decision_bit};

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
      state <= 4'd0;
    end else if (slot_second) begin
      if ((step == STEP_IDLE) | token_done) begin
        step <= take_token ? STEP_IS_MATCH : STEP_IDLE;
        if (token_done) begin
          state <= state_after;
        end
      end else begin
        case (step)
          STEP_IS_MATCH: step <= (kind == TOKEN_LITERAL) ? STEP_LITERAL : STEP_IS_REP;
          STEP_IS_REP: step <= decision_bit ? STEP_REP_G0 : STEP_CHOICE;
          STEP_REP_G0: step <= decision_bit ? STEP_REP_G1 : STEP_REP0_LONG;
          STEP_REP_G1: step <= decision_bit ? STEP_REP_G2 : STEP_CHOICE;
          STEP_REP_G2: step <= STEP_CHOICE;
          STEP_REP0_LONG: step <= STEP_CHOICE;
          STEP_CHOICE: step <= decision_bit ? STEP_CHOICE2 : STEP_LENGTH;
          STEP_CHOICE2: step <= STEP_LENGTH;
          STEP_LENGTH: step <= (count == 5'd1) ? STEP_SLOT : STEP_LENGTH;
          STEP_SLOT: begin
            if (count != 5'd1) begin
              step <= STEP_SLOT;
            end else if (slot < 6'd14) begin
              step <= STEP_SPECIAL;
            end else begin
              step <= STEP_DIRECT;
            end
          end
          STEP_SPECIAL: step <= STEP_SPECIAL;
          STEP_DIRECT: step <= (count == 5'd1) ? STEP_ALIGN : STEP_DIRECT;
          STEP_ALIGN: step <= (count == 5'd1) ? STEP_FLUSH : STEP_ALIGN;
          default: step <= step;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_token) begin
      kind <= held_kind;
      rep_index <= held_rep_index;
      position_state <= held_position;
      literal_macro <= held_previous[7];
      literal_base <= {1'b0, held_previous[6:5], 5'd0} + {2'd0, held_previous[6:5], 4'd0};
      literal_bits <= held_literal;
      match_bits <= held_match_byte;
      length_symbol <= (held_kind == TOKEN_END) ? 9'd0 : held_length - 9'd2;
      distance_bits <= (held_kind == TOKEN_END) ? 16'hFFFF : {3'd0, incoming_value};
      slot <= incoming_slot;
      footer <= incoming_footer;
      special_base <= incoming_special;
    end else if (slot_second) begin
      case (step)
        STEP_LITERAL: begin
          literal_bits <= {literal_bits[6:0], 1'b0};
          match_bits <= {match_bits[6:0], 1'b0};
        end
        STEP_SPECIAL: distance_bits <= {1'b0, distance_bits[15:1]};
        STEP_ALIGN: distance_bits <= {1'b0, distance_bits[15:1]};
        default: distance_bits <= distance_bits;
      endcase
    end
  end

  // tree position and bit counter
  always_ff @(posedge clk) begin
    if (slot_second) begin
      case (step)
        STEP_IS_MATCH: begin
          node <= 8'd1;
          count <= 5'd8;
          matched <= (state >= 4'd7);
        end
        STEP_CHOICE: begin
          node <= 8'd1;
          count <= decision_bit ? count : 5'd3;
          tree_bits <= {length_symbol[2:0], 5'd0};
          length_high <= 1'b0;
          length_mid <= 1'b0;
        end
        STEP_CHOICE2: begin
          node <= 8'd1;
          count <= decision_bit ? 5'd8 : 5'd3;
          tree_bits <= decision_bit ? 8'(length_symbol - 9'd16) : {length_symbol[2:0], 5'd0};
          length_high <= decision_bit;
          length_mid <= ~decision_bit;
        end
        STEP_LENGTH: begin
          if (count == 5'd1) begin
            node <= 8'd1;
            count <= 5'd6;
            tree_bits <= {slot, 2'd0};
          end else begin
            node <= node_next;
            count <= count - 5'd1;
            tree_bits <= {tree_bits[6:0], 1'b0};
          end
        end
        STEP_SLOT: begin
          if (count == 5'd1) begin
            node <= 8'd1;
            count <= (slot < 6'd14) ? footer : footer - 5'd4;
          end else begin
            node <= node_next;
            count <= count - 5'd1;
            tree_bits <= {tree_bits[6:0], 1'b0};
          end
        end
        STEP_DIRECT: begin
          node <= 8'd1;
          count <= (count == 5'd1) ? 5'd4 : count - 5'd1;
        end
        STEP_ALIGN: begin
          node <= node_next;
          count <= (count == 5'd1) ? 5'd5 : count - 5'd1;
        end
        STEP_LITERAL: begin
          node <= node_next;
          count <= count - 5'd1;
          if (decision_bit != match_bits[7]) begin
            matched <= 1'b0;
          end
        end
        STEP_SPECIAL: begin
          node <= node_next;
          count <= count - 5'd1;
        end
        STEP_FLUSH: begin
          count <= count - 5'd1;
        end
        default: begin
          node <= node;
        end
      endcase
    end
  end

  // read stage
  logic        read_valid;
  logic [1:0]  read_kind;
  logic        read_space;
  logic        read_macro;
  logic [7:0]  read_address;
  logic [3:0]  read_field;
  logic        read_bit;
  logic        read_last;
  logic [7:0]  literal_address;

  assign literal_address = literal_base + {2'd0, literal_index[9:4]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (slot_second) begin
      read_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_second) begin
      read_kind <= decision_kind;
      read_space <= decision_space;
      read_bit <= decision_bit;
      read_last <= decision_last;
      if (decision_space == SPACE_LITERAL) begin
        read_macro <= literal_macro;
        read_address <= literal_address;
        read_field <= literal_index[3:0];
      end else begin
        read_macro <= decision_other[10];
        read_address <= decision_other[9:2];
        read_field <= {2'd0, decision_other[1:0]};
      end
    end
  end

  // execute stage
  logic       execute_valid;
  logic [1:0] execute_kind;
  logic       execute_space;
  logic [3:0] execute_field;
  logic       execute_bit;
  logic       execute_last;
  logic       read_probability;
  logic       execute_probability;
  logic [10:0] probability;

  assign read_probability = read_valid & (read_kind == KIND_PROBABILITY);
  assign execute_probability = execute_valid & (execute_kind == KIND_PROBABILITY);

  always_ff @(posedge clk) begin
    if (reset) begin
      execute_valid <= 1'b0;
    end else if (slot_second) begin
      execute_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_second) begin
      execute_kind <= read_kind;
      execute_space <= read_space;
      execute_field <= read_field;
      execute_bit <= read_bit;
      execute_last <= read_last;
    end
  end

  // The tables are dropped during the first four flush steps, after the last write-back of the block
  // and before the next block's first read in the slot of the fifth.
  logic clear;

  assign clear = slot_first & execute_valid & (execute_kind == KIND_FLUSH) & ~execute_last;

  lze_probability_store u_store (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .read_issue          (slot_first & read_probability),
    .read_capture        (slot_second & read_probability),
    .read_space          (read_space),
    .read_macro          (read_macro),
    .read_address        (read_address),
    .read_field          (read_field),
    .probability         (probability),
    .update_enable       (slot_first & execute_probability),
    .update_space        (execute_space),
    .update_field        (execute_field),
    .update_bit          (execute_bit),
    .clear               (clear),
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
    .probs1_read_data    (probs1_read_data)
  );

  logic range_idle;

  lze_range_coder u_range_coder (
    .clk                  (clk),
    .reset                (reset),
    .multiply_enable      (slot_first & execute_valid),
    .update_enable        (slot_second & execute_valid),
    .decision_kind        (execute_kind),
    .decision_bit         (execute_bit),
    .decision_probability (probability),
    .decision_last        (execute_last),
    .room                 (room),
    .byte_valid           (byte_valid),
    .byte_ready           (byte_ready),
    .byte_data            (byte_data),
    .byte_last            (byte_last),
    .idle                 (range_idle)
  );

  assign coder_idle = ~held_valid & (step == STEP_IDLE) & ~read_valid & ~execute_valid & range_idle;

endmodule
