// Uplink half of the link partition, from the sample inputs to the SerDes word.
module link_ul
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic tx_clk,
  input  logic core_rst_n,                      // synchronized, own domain
  input  logic tx_rst_n,                        // synchronized, own domain
  input  logic core_rst_raw_n,                  // raw pin, for the transmit-side clear
  input  logic scan_en,

  // SETTINGS
  input  ctx_cfg_t ul_cfg [CONTEXTS],
  input  logic [7:0] tx_fill,

  // SAMPLE INPUTS, REGISTERED
  input  logic dfe_valid,
  input  logic [TAG_BITS-1:0] dfe_tag,
  input  logic [SAMPLE_BITS-1:0] dfe_data,
  input  logic hop_valid,
  input  logic [CTX_BITS-1:0] hop_ctx,
  input  logic [1:0] hop_mark,                  // 0 first slot of the source container, 1 source restarted
  input  logic [HOP_FRAME_BITS-1:0] hop_frame,  // basic-frame label of the hop sample
  input  logic hop_hold,                        // from frame timing
  input  logic [SAMPLE_BITS-1:0] hop_data,
  output logic dfe_in_take,
  output logic dfe_in_room,
  output logic hop_in_drop,

  // BANK 2N+1
  output logic ul_wr_en,
  output logic [RING_ADDR_BITS-1:0] ul_wr_addr,
  output logic [SAMPLE_BITS-1:0] ul_wr_data,
  output logic ul_rd_en,
  output logic [RING_ADDR_BITS-1:0] ul_rd_addr,
  input  logic [SAMPLE_BITS-1:0] ul_rd_data,

  // TRANSMIT TIMING, REGISTERED
  input  logic tmg_tx_hf,
  input  logic [7:0] tmg_tx_hfn,
  input  logic [11:0] tmg_tx_bfn,

  // SERDES
  output logic [39:0] serdes_tx_data,

  // STATUS AND EVENTS
  output logic link_tx_run,
  output logic tx_aligned,                      // core domain
  output logic ev_tx_underflow,
  output logic ev_ctx_underflow,
  output logic ev_ctx_overflow,

  // ROUND-TRIP DELAY
  output logic tx_hf_start,
  output logic [11:0] tx_word_index
);

  logic core_active;
  logic tx_active;
  logic [CONTEXTS-1:0] live;
  logic paced;
  logic [CONTEXTS-1:0] dfe_owned;
  logic [CONTEXTS-1:0] hop_owned;
  logic [CONTEXTS-1:0] room;
  logic [CONTEXTS-1:0] wr_req;
  logic [SAMPLE_BITS-1:0] wr_sample [CONTEXTS];
  logic [RING_ADDR_BITS-1:0] wr_offset [CONTEXTS];
  logic [CONTEXTS-1:0] ring_full;
  logic [CONTEXTS-1:0] wr_grant;
  logic [CONTEXTS-1:0] started;
  logic [CONTEXTS-1:0] ring_empty;
  logic [RING_ADDR_BITS-1:0] rd_offset [CONTEXTS];
  logic [CONTEXTS-1:0] rd_grant;
  logic [CONTEXTS-1:0] rd_miss;
  logic [CONTEXTS-1:0] ctx_overflow;
  logic [RING_ADDR_BITS-1:0] ring_base [CONTEXTS];
  logic [CONTEXTS-1:0] owner;
  logic [CONTEXTS-1:0] owner_first;
  logic [HOP_FRAME_BITS-1:0] owner_frame;
  logic [HOP_FRAME_BITS-1:0] hop_lead;
  logic [HOP_FRAME_BITS-1:0] hop_target;
  logic rd_valid;
  logic [SAMPLE_BITS-1:0] rd_sample;
  logic buf_write;
  logic [31:0] buf_data;
  logic mark_load;
  logic [BUF_ADDR_BITS:0] mark_addr;
  logic [BUF_ADDR_BITS:0] buf_rptr;
  logic buf_read;
  logic buf_skip;
  logic buf_empty;
  logic buf_at_mark;
  logic [31:0] buf_rd_data;
  logic [31:0] word;
  logic [3:0] k;
  logic framer_aligned;
  logic framer_underflow;
  logic underflow_toggle_q;
  logic tx_up;
  logic underflow_toggle_sync;
  logic underflow_toggle_late;
  logic underflow_toggle_prev;

  // HOP READ FRAME
  // A hop-fed context that completes its count with the sample now at the input reads its first
  // slot in the mapper's basic frame hop_target, modulo 8. The labels come on transmit timing, so
  // pairing them with the mapper's own count makes that frame a value of the registers and of the
  // source's stream, not of arrival times. The frame lies 1 to 5 basic frames ahead of the mapper
  // when the count completes, for any register setting (plan, Hop forwarding), so labels modulo 8
  // name it.
  assign hop_target = hop_frame + hop_lead;

  // HOP HOLD INPUT
  logic hold_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hop_hold;
    end
  end

  // CONTEXTS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    tx_ctx #(
      .INDEX(c)
    ) u_ctx (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .cfg        (ul_cfg[c]),
      .tx_run     (paced),
      .live       (live[c]),
      .dfe_valid  (dfe_valid),
      .dfe_tag    (dfe_tag),
      .dfe_data   (dfe_data),
      .hop_valid  (hop_valid),
      .hop_ctx    (hop_ctx),
      .hop_mark   (hop_mark),
      .hop_target (hop_target),
      .hop_hold   (hold_q),
      .hop_data   (hop_data),
      .dfe_owned  (dfe_owned[c]),
      .hop_owned  (hop_owned[c]),
      .room       (room[c]),
      .wr_req     (wr_req[c]),
      .wr_sample  (wr_sample[c]),
      .wr_offset  (wr_offset[c]),
      .ring_full  (ring_full[c]),
      .wr_grant   (wr_grant[c]),
      .started    (started[c]),
      .ring_empty (ring_empty[c]),
      .rd_offset  (rd_offset[c]),
      .slot_first (owner_first[c]),
      .slot_frame (owner_frame),
      .rd_grant   (rd_grant[c]),
      .rd_miss    (rd_miss[c]),
      .ev_overflow(ctx_overflow[c])
    );

    assign ring_base[c] = ul_cfg[c].base;
  end

  // DFE PORT AND HOP ANSWERS
  // A hop sample that no live hop-fed context takes is reported to the hop switch.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dfe_in_take <= 1'b0;
      dfe_in_room <= 1'b0;
      hop_in_drop <= 1'b0;
    end else begin
      dfe_in_take <= dfe_owned != '0;
      dfe_in_room <= room == '1;
      hop_in_drop <= hop_valid && hop_owned == '0;
    end
  end

  assign ev_ctx_overflow = ctx_overflow != '0;

  // RING PORT
  ul_ring_port u_ring_port (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .ring_base   (ring_base),
    .wr_req      (wr_req),
    .wr_sample   (wr_sample),
    .wr_offset   (wr_offset),
    .ring_full   (ring_full),
    .wr_grant    (wr_grant),
    .owner       (owner),
    .started     (started),
    .ring_empty  (ring_empty),
    .rd_offset   (rd_offset),
    .rd_grant    (rd_grant),
    .rd_miss     (rd_miss),
    .rd_valid    (rd_valid),
    .rd_sample   (rd_sample),
    .ev_underflow(ev_ctx_underflow),
    .ul_wr_en    (ul_wr_en),
    .ul_wr_addr  (ul_wr_addr),
    .ul_wr_data  (ul_wr_data),
    .ul_rd_en    (ul_rd_en),
    .ul_rd_addr  (ul_rd_addr),
    .ul_rd_data  (ul_rd_data)
  );

  // MAPPER
  tx_map u_map (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .run        (core_active),
    .tx_fill    (tx_fill),
    .tx_aligned (tx_aligned),
    .cfg        (ul_cfg),
    .live       (live),
    .paced      (paced),
    .owner      (owner),
    .owner_first(owner_first),
    .owner_frame(owner_frame),
    .hop_lead   (hop_lead),
    .rd_valid   (rd_valid),
    .rd_sample  (rd_sample),
    .buf_rptr   (buf_rptr),
    .buf_write  (buf_write),
    .buf_data   (buf_data),
    .mark_load  (mark_load),
    .mark_addr  (mark_addr)
  );

  // TRANSMIT BUFFER
  tx_buf u_buf (
    .core_clk      (core_clk),
    .tx_clk        (tx_clk),
    .core_rst_n    (core_rst_n),
    .tx_rst_n      (tx_rst_n),
    .core_rst_raw_n(core_rst_raw_n),
    .scan_en       (scan_en),
    .core_active   (core_active),
    .wr_en         (buf_write),
    .wr_data       (buf_data),
    .mark_load     (mark_load),
    .mark_addr     (mark_addr),
    .rptr          (buf_rptr),
    .tx_active     (tx_active),
    .read          (buf_read),
    .skip          (buf_skip),
    .empty         (buf_empty),
    .at_mark       (buf_at_mark),
    .rd_data       (buf_rd_data)
  );

  assign link_tx_run = core_active;

  // FRAMER AND ENCODER
  tx_framer u_framer (
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .tx_active   (tx_active),
    .hf_strobe   (tmg_tx_hf),
    .hfn         (tmg_tx_hfn),
    .bfn         (tmg_tx_bfn),
    .buf_empty   (buf_empty),
    .buf_at_mark (buf_at_mark),
    .buf_data    (buf_rd_data),
    .buf_read    (buf_read),
    .buf_skip    (buf_skip),
    .word        (word),
    .k           (k),
    .aligned     (framer_aligned),
    .ev_underflow(framer_underflow),
    .word_index  (tx_word_index)
  );

  assign tx_hf_start = tmg_tx_hf;

  tx_encode u_encode (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .word          (word),
    .k             (k),
    .serdes_tx_data(serdes_tx_data)
  );

  // TRANSMIT STATUS INTO CORE
  // A transmit reset clears the underflow toggle, and the cleared toggle can
  // arrive an edge before the reset. The edge is compared one stage after the
  // synchronizer, where tx_up, the transmit reset in two stages, masks it.
  sync_bit u_aligned_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (framer_aligned),
    .q    (tx_aligned)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      underflow_toggle_q <= 1'b0;
    end else if (framer_underflow) begin
      underflow_toggle_q <= !underflow_toggle_q;
    end
  end

  sync_bit u_tx_up (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (tx_rst_n),
    .q    (tx_up)
  );

  sync_bit #(
    .TOGGLE(1'b1)
  ) u_underflow_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (underflow_toggle_q),
    .q    (underflow_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      underflow_toggle_late <= 1'b0;
      underflow_toggle_prev <= 1'b0;
    end else begin
      underflow_toggle_late <= underflow_toggle_sync;
      underflow_toggle_prev <= underflow_toggle_late;
    end
  end

  assign ev_tx_underflow = core_active & tx_up & (underflow_toggle_late ^ underflow_toggle_prev);

endmodule
