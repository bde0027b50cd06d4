module lze_front #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [127:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  output logic                  s_axis_tready,

  input  logic                  block_hold,
  input  logic                  heads_clear,
  output logic                  front_idle,
  output logic                  front_held,
  output logic                  blocks_in,

  output logic                  token_valid,
  input  logic                  token_ready,
  output logic [2:0]            token_kind,
  output logic [8:0]            token_length,
  output logic [12:0]           token_distance,
  output logic [1:0]            token_rep_index,
  output logic [7:0]            token_literal,
  output logic [7:0]            token_previous,
  output logic [7:0]            token_match_byte,
  output logic [1:0]            token_position,

  output logic [3:0]            history_ce,
  output logic [3:0]            history_we,
  output logic [3:0][7:0]       history_address,
  output logic [3:0][63:0]      history_write_data,
  input  logic [3:0][63:0]      history_read_data,

  output logic                  heads_ce,
  output logic                  heads_we,
  output logic [7:0]            heads_address,
  output logic [63:0]           heads_write_data,
  input  logic [63:0]           heads_read_data,

  output logic [1:0]            chain_ce,
  output logic [1:0]            chain_we,
  output logic [1:0][10:0]      chain_address,
  output logic [1:0][38:0]      chain_write_data,
  input  logic [1:0][38:0]      chain_read_data
);

  logic [9:0]        lines_written;
  logic [13:0]       insert_count;
  logic              insert_done;
  logic              block_known;
  logic [9:0]        block_lines;
  logic              line_write_valid;
  logic [8:0]        line_write_line;
  logic [127:0]      line_write_data;
  logic              line_read_request;
  logic [8:0]        line_read_line;
  logic              line_read_grant;
  logic [255:0]      pair_data;
  logic              link_write_valid;
  logic              link_write_macro;
  logic [10:0]       link_write_address;
  logic [38:0]       link_write_data;
  logic              block_release;
  logic              ingest_idle;
  logic              beat_held;
  logic              tokens_empty;

  logic              restart_valid;
  logic [13:0]       restart_position;
  logic [51:0]       restart_reps;
  logic [13:0]       select_position;

  logic              result_valid;
  logic              result_ready;
  logic [12:0]       result_position;
  logic [7:0]        result_literal;
  logic [7:0]        result_previous;
  logic [7:0]        result_match_byte;
  logic              result_rep0_hit;
  logic [8:0]        result_rep_length;
  logic [1:0]        result_rep_index;
  logic [8:0]        result_match_length;
  logic [12:0]       result_match_distance;

  lze_ingest u_ingest (
    .clk                (clk),
    .reset              (reset),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .block_hold         (block_hold),
    .heads_clear        (heads_clear),
    .block_release      (block_release),
    .blocks_in          (blocks_in),
    .ingest_idle        (ingest_idle),
    .beat_held          (beat_held),
    .lines_written      (lines_written),
    .insert_count       (insert_count),
    .insert_done        (insert_done),
    .block_known        (block_known),
    .block_lines        (block_lines),
    .line_write_valid   (line_write_valid),
    .line_write_line    (line_write_line),
    .line_write_data    (line_write_data),
    .line_read_request  (line_read_request),
    .line_read_line     (line_read_line),
    .line_read_grant    (line_read_grant),
    .pair_data          (pair_data),
    .heads_ce           (heads_ce),
    .heads_we           (heads_we),
    .heads_address      (heads_address),
    .heads_write_data   (heads_write_data),
    .heads_read_data    (heads_read_data),
    .link_write_valid   (link_write_valid),
    .link_write_macro   (link_write_macro),
    .link_write_address (link_write_address),
    .link_write_data    (link_write_data)
  );

  lze_match #(
    .LANES (LANES)
  ) u_match (
    .clk                   (clk),
    .reset                 (reset),
    .block_release         (block_release),
    .scan_en               (scan_en),
    .lines_written         (lines_written),
    .insert_count          (insert_count),
    .insert_done           (insert_done),
    .block_known           (block_known),
    .block_lines           (block_lines),
    .line_write_valid      (line_write_valid),
    .line_write_line       (line_write_line),
    .line_write_data       (line_write_data),
    .line_read_request     (line_read_request),
    .line_read_line        (line_read_line),
    .line_read_grant       (line_read_grant),
    .pair_data             (pair_data),
    .link_write_valid      (link_write_valid),
    .link_write_macro      (link_write_macro),
    .link_write_address    (link_write_address),
    .link_write_data       (link_write_data),
    .history_ce            (history_ce),
    .history_we            (history_we),
    .history_address       (history_address),
    .history_write_data    (history_write_data),
    .history_read_data     (history_read_data),
    .chain_ce              (chain_ce),
    .chain_we              (chain_we),
    .chain_address         (chain_address),
    .chain_write_data      (chain_write_data),
    .chain_read_data       (chain_read_data),
    .restart_valid         (restart_valid),
    .restart_position      (restart_position),
    .restart_reps          (restart_reps),
    .select_position       (select_position),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_position       (result_position),
    .result_literal        (result_literal),
    .result_previous       (result_previous),
    .result_match_byte     (result_match_byte),
    .result_rep0_hit       (result_rep0_hit),
    .result_rep_length     (result_rep_length),
    .result_rep_index      (result_rep_index),
    .result_match_length   (result_match_length),
    .result_match_distance (result_match_distance)
  );

  lze_select u_select (
    .clk                   (clk),
    .reset                 (reset),
    .block_known           (block_known),
    .block_lines           (block_lines),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_position       (result_position),
    .result_literal        (result_literal),
    .result_previous       (result_previous),
    .result_match_byte     (result_match_byte),
    .result_rep0_hit       (result_rep0_hit),
    .result_rep_length     (result_rep_length),
    .result_rep_index      (result_rep_index),
    .result_match_length   (result_match_length),
    .result_match_distance (result_match_distance),
    .restart_valid         (restart_valid),
    .restart_position      (restart_position),
    .restart_reps          (restart_reps),
    .block_release         (block_release),
    .select_position       (select_position),
    .token_valid           (token_valid),
    .token_ready           (token_ready),
    .token_kind            (token_kind),
    .token_length          (token_length),
    .token_distance        (token_distance),
    .token_rep_index       (token_rep_index),
    .token_literal         (token_literal),
    .token_previous        (token_previous),
    .token_match_byte      (token_match_byte),
    .token_position        (token_position),
    .tokens_empty          (tokens_empty)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      front_idle <= 1'b0;
      front_held <= 1'b0;
    end else begin
      front_idle <= ingest_idle && tokens_empty;
      front_held <= beat_held;
    end
  end

endmodule
