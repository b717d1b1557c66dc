// Downlink half of the link partition, from the SerDes word to the delay-memory bank.
module link_dl
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic rx_clk,
  input  logic core_rst_n,                 // synchronized, own domain
  input  logic rx_rst_n,                   // synchronized, own domain
  input  logic core_rst_raw_n,             // raw pin, for the rx-side clear
  input  logic rx_rst_raw_n,               // raw pin, for the core-side clear
  input  logic scan_en,

  // SERDES
  input  logic [39:0] serdes_rx_data,

  // FRAME TIMING
  input  logic tmg_hf,
  input  logic hf_align,
  input  logic [7:0] tx_offset,
  input  logic tmg_dl_slot,

  // SETTINGS
  input  logic [13:0] rx_deskew,
  input  ctx_cfg_t dl_cfg [CONTEXTS],

  // BANK 2N
  output logic dl_wr_en,
  output logic [RING_ADDR_BITS-1:0] dl_wr_addr,
  output logic [SAMPLE_BITS-1:0] dl_wr_data,
  output logic dl_rd_en,
  output logic [RING_ADDR_BITS-1:0] dl_rd_addr,
  output logic dl_rd_dfe,
  output logic [TAG_BITS-1:0] dl_rd_tag,
  output logic dl_rd_hop,
  output logic [1:0] dl_rd_hop_link,
  output logic [CTX_BITS-1:0] dl_rd_hop_ctx,
  output logic [1:0] dl_rd_hop_mark,       // 0 first slot of the container, 1 first since the start
  output logic [HOP_FRAME_BITS-1:0] dl_rd_hop_frame,   // basic-frame label of the sample written with the read

  // STATUS
  output logic comma_locked,
  output logic in_sync,
  output logic released,
  output logic [7:0] rx_fill,
  output logic [7:0] rx_hfn,
  output logic [11:0] rx_bfn,
  output logic link_rx_run,

  // EVENTS
  output logic ev_sync_lost,
  output logic ev_rx_overflow,
  output logic ev_code_error,
  output logic ev_disp_error,
  output logic ev_ctx_overflow,

  // ROUND-TRIP DELAY
  output logic rx_hf_start
);

  // RESET CROSSINGS
  // Each side sees the other domain's raw reset as a synchronous clear.
  logic core_reset_seen;              // rx_clk
  logic rx_reset_seen;                // core_clk

  sync_bit u_core_reset_sync (
    .clk  (rx_clk),
    .rst_n(rx_rst_n),
    .d    (!core_rst_raw_n),
    .q    (core_reset_seen)
  );

  sync_bit u_rx_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (!rx_rst_raw_n),
    .q    (rx_reset_seen)
  );

  // RECEIVE PIPELINE
  logic [39:0] aligned_word;
  logic aligned_hit;
  logic realign;
  logic rx_locked;
  logic [31:0] decoded_data;
  logic decoded_k0;
  logic decoded_code_error;
  logic decoded_disp_error;
  logic decoded_hit;
  logic rx_in_sync;
  logic iq_valid;
  logic [31:0] iq_data;
  logic iq_mark;
  logic [7:0] frame_hfn;
  logic [11:0] frame_bfn;
  logic rx_code_error;
  logic rx_disp_error;
  logic rx_overflow;

  rx_align u_align (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .serdes_rx_data(serdes_rx_data),
    .realign       (realign),
    .word          (aligned_word),
    .hit           (aligned_hit),
    .locked        (rx_locked)
  );

  rx_decode u_decode (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .word      (aligned_word),
    .hit       (aligned_hit),
    .data      (decoded_data),
    .k0        (decoded_k0),
    .code_error(decoded_code_error),
    .disp_error(decoded_disp_error),
    .hit_q     (decoded_hit)
  );

  rx_frame u_frame (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .scan_en      (scan_en),
    .data         (decoded_data),
    .k0           (decoded_k0),
    .code_error   (decoded_code_error),
    .disp_error   (decoded_disp_error),
    .hit          (decoded_hit),
    .realign      (realign),
    .in_sync      (rx_in_sync),
    .iq_valid     (iq_valid),
    .iq_data      (iq_data),
    .iq_mark      (iq_mark),
    .hfn          (frame_hfn),
    .bfn          (frame_bfn),
    .hf_start     (rx_hf_start),
    .ev_code_error(rx_code_error),
    .ev_disp_error(rx_disp_error)
  );

  // TIMING INPUTS
  logic hf_q;
  logic align_q;
  logic slot_q;
  logic [7:0] offset_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hf_q <= 1'b0;
      align_q <= 1'b0;
      slot_q <= 1'b0;
      offset_q <= '0;
    end else begin
      hf_q <= tmg_hf;
      align_q <= hf_align;
      slot_q <= tmg_dl_slot;
      offset_q <= tx_offset;
    end
  end

  // STATUS
  sync_bit u_locked_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (rx_locked),
    .q    (comma_locked)
  );

  sync_bit u_in_sync_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (rx_in_sync),
    .q    (in_sync)
  );

  assign link_rx_run = released;

  // RECEIVE BUFFER
  logic overflow_core;
  logic word_valid;
  logic [31:0] word;
  logic [3:0] word_index;
  logic [HOP_FRAME_BITS-1:0] word_frame;

  rx_buf u_buf (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .core_reset_seen (core_reset_seen),
    .wr_valid        (iq_valid),
    .wr_data         (iq_data),
    .wr_mark         (iq_mark),
    .wr_hfn          (frame_hfn),
    .wr_bfn          (frame_bfn),
    .ev_overflow_rx  (rx_overflow),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .rx_reset_seen   (rx_reset_seen),
    .in_sync         (in_sync),
    .tmg_hf          (hf_q),
    .tmg_align       (align_q),
    .tx_offset       (offset_q),
    .rx_deskew       (rx_deskew),
    .released        (released),
    .rx_fill         (rx_fill),
    .rx_hfn          (rx_hfn),
    .rx_bfn          (rx_bfn),
    .ev_overflow_core(overflow_core),
    .word_valid      (word_valid),
    .word            (word),
    .word_index      (word_index),
    .word_frame      (word_frame)
  );

  // CONTEXTS
  logic [CONTEXTS-1:0] claim_word;
  logic [CONTEXTS-1:0] claim_last;
  logic [CONTEXTS-1:0] run;
  logic [CONTEXTS-1:0] take;
  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0] primed;
  logic [CONTEXTS-1:0] advance;
  logic [RING_ADDR_BITS-1:0] wr_offset [CONTEXTS];
  logic [RING_ADDR_BITS-1:0] rd_offset [CONTEXTS];
  logic [CONTEXTS-1:0] read_first;
  logic [CONTEXTS-1:0] read_restart;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    rx_ctx u_ctx (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .cfg         (dl_cfg[c]),
      .released    (released),
      .word_valid  (word_valid),
      .slot        (word_index),
      .advance     (advance[c]),
      .claim       (claim_word[c]),
      .claim_last  (claim_last[c]),
      .run         (run[c]),
      .take        (take[c]),
      .ready       (ready[c]),
      .primed      (primed[c]),
      .wr_offset   (wr_offset[c]),
      .rd_offset   (rd_offset[c]),
      .read_first  (read_first[c]),
      .read_restart(read_restart[c])
    );
  end

  // DEMAPPER AND RING PORT
  logic sample_valid;
  logic [SAMPLE_BITS-1:0] sample;
  logic [CTX_BITS-1:0] sample_ctx;
  logic [HOP_FRAME_BITS-1:0] sample_frame;

  rx_demap u_demap (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .flush       (!released),
    .word_valid  (word_valid),
    .word        (word),
    .word_index  (word_index),
    .word_frame  (word_frame),
    .claim_word  (claim_word),
    .claim_last  (claim_last),
    .take        (take),
    .sample_valid(sample_valid),
    .sample      (sample),
    .sample_ctx  (sample_ctx),
    .sample_frame(sample_frame)
  );

  dl_ring_port u_port (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .flush          (!released),
    .slot           (slot_q),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_ctx     (sample_ctx),
    .sample_frame   (sample_frame),
    .cfg            (dl_cfg),
    .ready          (ready),
    .primed         (primed),
    .wr_offset      (wr_offset),
    .rd_offset      (rd_offset),
    .advance        (advance),
    .dl_wr_en       (dl_wr_en),
    .dl_wr_addr     (dl_wr_addr),
    .dl_wr_data     (dl_wr_data),
    .dl_rd_en       (dl_rd_en),
    .dl_rd_addr     (dl_rd_addr),
    .dl_rd_dfe      (dl_rd_dfe),
    .dl_rd_tag      (dl_rd_tag),
    .dl_rd_hop      (dl_rd_hop),
    .dl_rd_hop_link (dl_rd_hop_link),
    .dl_rd_hop_ctx  (dl_rd_hop_ctx),
    .dl_rd_hop_frame(dl_rd_hop_frame),
    .ev_ctx_overflow(ev_ctx_overflow)
  );

  // HOP MARKS
  // Taken at the edge that issues the read, so they stay beside dl_rd_hop_ctx.
  logic [CONTEXTS-1:0] reading;

  assign reading = advance & primed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_rd_hop_mark <= '0;
    end else if (reading != '0) begin
      dl_rd_hop_mark <= {(reading & read_restart) != '0, (reading & read_first) != '0};
    end
  end

  // RECEIVE EVENTS
  // Events born in rx_clk cross as toggles. The toggles are cleared while the
  // core is in reset, and an edge is taken one cycle late and only while the
  // receive reset is unseen, because a toggle reset in rx_clk can arrive a
  // cycle before that reset does.
  localparam int RX_EVENTS = 3;

  logic [RX_EVENTS-1:0] rx_event;
  logic [RX_EVENTS-1:0] event_toggle;
  logic [RX_EVENTS-1:0] event_sync;
  logic [RX_EVENTS-1:0] event_prev;
  logic [RX_EVENTS-1:0] event_seen;
  logic [RX_EVENTS-1:0] event_core;

  assign rx_event = {rx_disp_error, rx_code_error, rx_overflow};

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      event_toggle <= '0;
    end else if (core_reset_seen) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ rx_event;
    end
  end

  for (genvar e = 0; e < RX_EVENTS; e++) begin : g_event
    sync_bit u_event_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (event_toggle[e]),
      .q    (event_sync[e])
    );
  end

  assign event_core = event_seen & {RX_EVENTS{!rx_reset_seen}};

  // Sync lost is the fall of the synchronized level, which also covers a
  // receive reset.
  logic in_sync_prev;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_prev <= '0;
      event_seen <= '0;
      in_sync_prev <= 1'b0;
      ev_sync_lost <= 1'b0;
      ev_rx_overflow <= 1'b0;
      ev_code_error <= 1'b0;
      ev_disp_error <= 1'b0;
    end else begin
      event_prev <= event_sync;
      event_seen <= (event_sync ^ event_prev) & {RX_EVENTS{!rx_reset_seen}};
      in_sync_prev <= in_sync;
      ev_sync_lost <= in_sync_prev && !in_sync;
      ev_rx_overflow <= event_core[0] || overflow_core;
      ev_code_error <= event_core[1];
      ev_disp_error <= event_core[2];
    end
  end

endmodule
