module lze #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  output logic [3:0]   scan_phase_clk
);

  localparam int MACROS = 12;

  logic [3:0]          group_clk;
  logic                apb_clk;
  logic                shift_mode;
  logic                rst_n_synced;
  logic                presetn_synced;
  logic                reset;
  logic                preset;

  logic                block_hold;
  logic                heads_clear;
  logic                front_idle;
  logic                front_held;
  logic                back_idle;
  logic                blocks_in;
  logic                block_sent;
  logic [3:0]          bytes_sent;

  logic                token_valid;
  logic                token_ready;
  logic [2:0]          token_kind;
  logic [8:0]          token_length;
  logic [12:0]         token_distance;
  logic [1:0]          token_rep_index;
  logic [7:0]          token_literal;
  logic [7:0]          token_previous;
  logic [7:0]          token_match_byte;
  logic [1:0]          token_position;

  logic [3:0]          history_ce;
  logic [3:0]          history_we;
  logic [3:0][7:0]     history_address;
  logic [3:0][63:0]    history_write_data;
  logic [3:0][63:0]    history_read_data;
  logic                heads_ce;
  logic                heads_we;
  logic [7:0]          heads_address;
  logic [63:0]         heads_write_data;
  logic [63:0]         heads_read_data;
  logic [1:0]          chain_ce;
  logic [1:0]          chain_we;
  logic [1:0][10:0]    chain_address;
  logic [1:0][38:0]    chain_write_data;
  logic [1:0][38:0]    chain_read_data;

  logic                literal0_ce;
  logic                literal0_we;
  logic [7:0]          literal0_address;
  logic [255:0]        literal0_write_data;
  logic [255:0]        literal0_read_data;
  logic                literal1_ce;
  logic                literal1_we;
  logic [7:0]          literal1_address;
  logic [255:0]        literal1_write_data;
  logic [255:0]        literal1_read_data;
  logic                probs0_ce;
  logic                probs0_we;
  logic [7:0]          probs0_address;
  logic [63:0]         probs0_write_data;
  logic [63:0]         probs0_read_data;
  logic                probs1_ce;
  logic                probs1_we;
  logic [7:0]          probs1_address;
  logic [63:0]         probs1_write_data;
  logic [63:0]         probs1_read_data;

  logic                byte_valid;
  logic                byte_ready;
  logic [7:0]          byte_data;
  logic                byte_last;
  logic                coder_idle;
  logic                fifo_read_enable;
  logic [5:0]          fifo_read_address;
  logic [63:0]         fifo_read_data;
  logic                fifo_write_enable;
  logic [5:0]          fifo_write_address;
  logic [63:0]         fifo_write_data;

  logic                bist_start;
  logic                bist_one_background;
  logic                bist_running;
  logic                bist_done;
  logic                bist_active;
  logic                bist_access;
  logic                bist_write;
  logic [10:0]         bist_address;
  logic [3:0]          bist_background;
  logic                bist_invert;
  logic                bist_clear;
  logic [MACROS-1:0]   bist_fail;

  // clocks
  lze_test_clocks u_test_clocks (
    .clk            (clk),
    .pclk           (pclk),
    .tclk           (tclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .group_clk      (group_clk),
    .apb_clk        (apb_clk),
    .scan_phase_clk (scan_phase_clk)
  );

  assign shift_mode = test_mode & scan_en;

  // scan stitching drives these
  assign scan_out = 16'd0;

  // resets
  lze_sync u_rst_sync (
    .clk (group_clk[1]),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  lze_sync u_preset_sync (
    .clk (apb_clk),
    .d   (presetn),
    .q   (presetn_synced)
  );

  assign reset = ~rst_n_synced;
  assign preset = ~presetn_synced;

  // front end
  lze_front #(
    .LANES (LANES)
  ) u_front (
    .clk                (group_clk[1]),
    .reset              (reset),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .block_hold         (block_hold),
    .heads_clear        (heads_clear),
    .front_idle         (front_idle),
    .front_held         (front_held),
    .blocks_in          (blocks_in),
    .token_valid        (token_valid),
    .token_ready        (token_ready),
    .token_kind         (token_kind),
    .token_length       (token_length),
    .token_distance     (token_distance),
    .token_rep_index    (token_rep_index),
    .token_literal      (token_literal),
    .token_previous     (token_previous),
    .token_match_byte   (token_match_byte),
    .token_position     (token_position),
    .history_ce         (history_ce),
    .history_we         (history_we),
    .history_address    (history_address),
    .history_write_data (history_write_data),
    .history_read_data  (history_read_data),
    .heads_ce           (heads_ce),
    .heads_we           (heads_we),
    .heads_address      (heads_address),
    .heads_write_data   (heads_write_data),
    .heads_read_data    (heads_read_data),
    .chain_ce           (chain_ce),
    .chain_we           (chain_we),
    .chain_address      (chain_address),
    .chain_write_data   (chain_write_data),
    .chain_read_data    (chain_read_data)
  );

  // back end
  lze_coder u_coder (
    .clk                 (group_clk[2]),
    .reset               (reset),
    .scan_en             (scan_en),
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
    .clk                (group_clk[3]),
    .reset              (reset),
    .scan_en            (scan_en),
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

  // history banks
  lze_sram_256x64 u_history0 (
    .clk             (group_clk[1]),
    .shift_mode      (shift_mode),
    .ce              (history_ce[0]),
    .we              (history_we[0]),
    .address         (history_address[0]),
    .write_data      (history_write_data[0]),
    .read_data       (history_read_data[0]),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0])
  );

  lze_sram_256x64 u_history1 (
    .clk             (group_clk[1]),
    .shift_mode      (shift_mode),
    .ce              (history_ce[1]),
    .we              (history_we[1]),
    .address         (history_address[1]),
    .write_data      (history_write_data[1]),
    .read_data       (history_read_data[1]),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1])
  );

  lze_sram_256x64 u_history2 (
    .clk             (group_clk[1]),
    .shift_mode      (shift_mode),
    .ce              (history_ce[2]),
    .we              (history_we[2]),
    .address         (history_address[2]),
    .write_data      (history_write_data[2]),
    .read_data       (history_read_data[2]),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2])
  );

  lze_sram_256x64 u_history3 (
    .clk             (group_clk[1]),
    .shift_mode      (shift_mode),
    .ce              (history_ce[3]),
    .we              (history_we[3]),
    .address         (history_address[3]),
    .write_data      (history_write_data[3]),
    .read_data       (history_read_data[3]),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3])
  );

  // hash heads
  lze_sram_256x64 u_heads (
    .clk             (group_clk[0]),
    .shift_mode      (shift_mode),
    .ce              (heads_ce),
    .we              (heads_we),
    .address         (heads_address),
    .write_data      (heads_write_data),
    .read_data       (heads_read_data),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[4])
  );

  // chain links
  lze_sram_2048x39 u_chain0 (
    .clk             (group_clk[0]),
    .shift_mode      (shift_mode),
    .ce              (chain_ce[0]),
    .we              (chain_we[0]),
    .address         (chain_address[0]),
    .write_data      (chain_write_data[0]),
    .read_data       (chain_read_data[0]),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5])
  );

  lze_sram_2048x39 u_chain1 (
    .clk             (group_clk[0]),
    .shift_mode      (shift_mode),
    .ce              (chain_ce[1]),
    .we              (chain_we[1]),
    .address         (chain_address[1]),
    .write_data      (chain_write_data[1]),
    .read_data       (chain_read_data[1]),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[6])
  );

  // literal probabilities
  lze_sram_256x256 u_literal0 (
    .clk             (group_clk[2]),
    .shift_mode      (shift_mode),
    .ce              (literal0_ce),
    .we              (literal0_we),
    .address         (literal0_address),
    .write_data      (literal0_write_data),
    .read_data       (literal0_read_data),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7])
  );

  lze_sram_256x256 u_literal1 (
    .clk             (group_clk[2]),
    .shift_mode      (shift_mode),
    .ce              (literal1_ce),
    .we              (literal1_we),
    .address         (literal1_address),
    .write_data      (literal1_write_data),
    .read_data       (literal1_read_data),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[8])
  );

  // other probabilities
  lze_sram_256x64 u_probs0 (
    .clk             (group_clk[2]),
    .shift_mode      (shift_mode),
    .ce              (probs0_ce),
    .we              (probs0_we),
    .address         (probs0_address),
    .write_data      (probs0_write_data),
    .read_data       (probs0_read_data),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[9])
  );

  lze_sram_256x64 u_probs1 (
    .clk             (group_clk[2]),
    .shift_mode      (shift_mode),
    .ce              (probs1_ce),
    .we              (probs1_we),
    .address         (probs1_address),
    .write_data      (probs1_write_data),
    .read_data       (probs1_read_data),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[10])
  );

  // output fifo
  lze_sram_64x64_1r1w u_output_fifo (
    .clk             (group_clk[3]),
    .shift_mode      (shift_mode),
    .read_enable     (fifo_read_enable),
    .read_address    (fifo_read_address),
    .read_data       (fifo_read_data),
    .write_enable    (fifo_write_enable),
    .write_address   (fifo_write_address),
    .write_data      (fifo_write_data),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[11])
  );

  // memory test
  lze_mbist u_mbist (
    .clk             (group_clk[0]),
    .reset           (reset),
    .start           (bist_start),
    .one_background  (bist_one_background),
    .front_idle      (front_idle),
    .back_idle       (back_idle),
    .block_hold      (block_hold),
    .heads_clear     (heads_clear),
    .running         (bist_running),
    .done            (bist_done),
    .bist_active     (bist_active),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear)
  );

  // registers
  lze_apb #(
    .MACROS (MACROS)
  ) u_apb (
    .pclk                (apb_clk),
    .preset              (preset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (group_clk[2]),
    .reset               (reset),
    .front_idle          (front_idle),
    .front_held          (front_held),
    .back_idle           (back_idle),
    .block_received      (blocks_in),
    .block_sent          (block_sent),
    .bytes_sent          (bytes_sent),
    .bist_start          (bist_start),
    .bist_one_background (bist_one_background),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

endmodule
