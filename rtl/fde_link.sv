// Link partition: one CPRI port with its receive and transmit paths and its registers.
module fde_link
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic rx_clk,
  input  logic tx_clk,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic tx_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // SERDES
  input  logic [39:0] serdes_rx_data,
  output logic [39:0] serdes_tx_data,

  // FRAME TIMING
  input  logic tmg_hf,
  input  logic hf_align,                // with tmg_hf, the core count aligned there
  input  logic [7:0] tx_offset,         // transmit timing on the core count, 1/32 basic frame
  input  logic hop_hold,                // hop labels may still carry an old offset or core count
  input  logic tmg_dl_slot,
  input  logic tmg_tx_hf,
  input  logic [7:0] tmg_tx_hfn,
  input  logic [11:0] tmg_tx_bfn,

  // REGISTER SLICE
  input  logic cfg_req,
  input  logic cfg_wr,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic link_irq,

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
  output logic [1:0] dl_rd_hop_mark,
  output logic [HOP_FRAME_BITS-1:0] dl_rd_hop_frame,

  // BANK 2N+1
  output logic ul_wr_en,
  output logic [RING_ADDR_BITS-1:0] ul_wr_addr,
  output logic [SAMPLE_BITS-1:0] ul_wr_data,
  output logic ul_rd_en,
  output logic [RING_ADDR_BITS-1:0] ul_rd_addr,
  input  logic [SAMPLE_BITS-1:0] ul_rd_data,

  // DFE AND HOP SAMPLES
  input  logic dfe_in_valid,
  input  logic [TAG_BITS-1:0] dfe_in_tag,
  input  logic [SAMPLE_BITS-1:0] dfe_in_data,
  output logic dfe_in_take,
  output logic dfe_in_room,
  input  logic hop_in_valid,
  input  logic [CTX_BITS-1:0] hop_in_ctx,
  input  logic [1:0] hop_in_mark,
  input  logic [HOP_FRAME_BITS-1:0] hop_in_frame,
  input  logic [SAMPLE_BITS-1:0] hop_in_data,
  output logic hop_in_drop
);

  logic link_rx_run;                    // downlink released
  logic link_tx_run;                    // transmit side running

  // rx_clk cycles from a word on serdes_rx_data to its rx_hf_start in link_dl
  localparam int RX_HF_LATENCY = 5;

  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic cfg_req_q;
  logic cfg_wr_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic cfg_clk;
  logic dfe_valid_q;
  logic [TAG_BITS-1:0] dfe_tag_q;
  logic [SAMPLE_BITS-1:0] dfe_data_q;
  logic dfe_clk;
  logic hop_valid_q;
  logic [CTX_BITS-1:0] hop_ctx_q;
  logic [1:0] hop_mark_q;
  logic [HOP_FRAME_BITS-1:0] hop_frame_q;
  logic [SAMPLE_BITS-1:0] hop_data_q;
  logic hop_clk;
  logic tmg_tx_hf_q;
  logic [7:0] tmg_tx_hfn_q;
  logic [11:0] tmg_tx_bfn_q;
  logic tmg_tx_clk;
  ctx_cfg_t dl_cfg [CONTEXTS];
  ctx_cfg_t ul_cfg [CONTEXTS];
  logic [13:0] rx_deskew;
  logic [7:0] tx_fill;
  logic comma_locked;
  logic in_sync;
  logic released;
  logic [7:0] rx_fill;
  logic [7:0] rx_hfn;
  logic [11:0] rx_bfn;
  logic ev_sync_lost;
  logic ev_rx_overflow;
  logic ev_code_error;
  logic ev_disp_error;
  logic ev_dl_ctx_overflow;
  logic rx_hf_start;
  logic tx_aligned;
  logic ev_tx_underflow;
  logic ev_ctx_underflow;
  logic ev_ul_ctx_overflow;
  logic tx_hf_start;
  logic [11:0] tx_word_index;
  logic [11:0] rtd;
  logic rtd_valid;

  // RESETS
  rst_sync u_core_rst (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  rst_sync u_rx_rst (
    .clk      (rx_clk),
    .rst_in_n (rx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rx_rst_sync_n)
  );

  rst_sync u_tx_rst (
    .clk      (tx_clk),
    .rst_in_n (tx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(tx_rst_sync_n)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // BOUNDARY REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cfg_req_q <= 1'b0;
      dfe_valid_q <= 1'b0;
      hop_valid_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
      dfe_valid_q <= dfe_in_valid;
      hop_valid_q <= hop_in_valid;
    end
  end

  clk_gate u_cfg_gate (
    .clk    (core_clk),
    .enable (cfg_req),
    .scan_en(scan_en),
    .gclk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cfg_wr_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      cfg_wr_q <= cfg_wr;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  clk_gate u_dfe_gate (
    .clk    (core_clk),
    .enable (dfe_in_valid),
    .scan_en(scan_en),
    .gclk   (dfe_clk)
  );

  always_ff @(posedge dfe_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      dfe_tag_q <= '0;
      dfe_data_q <= '0;
    end else begin
      dfe_tag_q <= dfe_in_tag;
      dfe_data_q <= dfe_in_data;
    end
  end

  clk_gate u_hop_gate (
    .clk    (core_clk),
    .enable (hop_in_valid),
    .scan_en(scan_en),
    .gclk   (hop_clk)
  );

  always_ff @(posedge hop_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      hop_ctx_q <= '0;
      hop_mark_q <= '0;
      hop_frame_q <= '0;
      hop_data_q <= '0;
    end else begin
      hop_ctx_q <= hop_in_ctx;
      hop_mark_q <= hop_in_mark;
      hop_frame_q <= hop_in_frame;
      hop_data_q <= hop_in_data;
    end
  end

  // Transmit timing holds HFN and BFN through the hyperframe, so they are taken with the strobe.
  always_ff @(posedge tx_clk or negedge tx_rst_sync_n) begin
    if (!tx_rst_sync_n) begin
      tmg_tx_hf_q <= 1'b0;
    end else begin
      tmg_tx_hf_q <= tmg_tx_hf;
    end
  end

  clk_gate u_tmg_tx_gate (
    .clk    (tx_clk),
    .enable (tmg_tx_hf),
    .scan_en(scan_en),
    .gclk   (tmg_tx_clk)
  );

  always_ff @(posedge tmg_tx_clk or negedge tx_rst_sync_n) begin
    if (!tx_rst_sync_n) begin
      tmg_tx_hfn_q <= '0;
      tmg_tx_bfn_q <= '0;
    end else begin
      tmg_tx_hfn_q <= tmg_tx_hfn;
      tmg_tx_bfn_q <= tmg_tx_bfn;
    end
  end

  // REGISTERS
  link_regs u_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .req             (cfg_req_q),
    .wr              (cfg_wr_q),
    .addr            (cfg_addr_q),
    .wdata           (cfg_wdata_q),
    .ack             (cfg_ack),
    .rdata           (cfg_rdata),
    .irq             (link_irq),
    .dl_cfg          (dl_cfg),
    .ul_cfg          (ul_cfg),
    .rx_deskew       (rx_deskew),
    .tx_fill         (tx_fill),
    .comma_locked    (comma_locked),
    .in_sync         (in_sync),
    .released        (released),
    .rx_fill         (rx_fill),
    .tx_aligned      (tx_aligned),
    .rx_hfn          (rx_hfn),
    .rx_bfn          (rx_bfn),
    .rtd             (rtd),
    .rtd_valid       (rtd_valid),
    .ev_sync_lost    (ev_sync_lost),
    .ev_rx_overflow  (ev_rx_overflow),
    .ev_code_error   (ev_code_error),
    .ev_disp_error   (ev_disp_error),
    .ev_tx_underflow (ev_tx_underflow),
    .ev_ctx_underflow(ev_ctx_underflow),
    .ev_ctx_overflow (ev_dl_ctx_overflow | ev_ul_ctx_overflow)
  );

  // DOWNLINK
  link_dl u_dl (
    .core_clk       (core_clk),
    .rx_clk         (rx_clk),
    .core_rst_n     (core_rst_sync_n),
    .rx_rst_n       (rx_rst_sync_n),
    .core_rst_raw_n (core_rst_n),
    .rx_rst_raw_n   (rx_rst_n),
    .scan_en        (scan_en),
    .serdes_rx_data (serdes_rx_data),
    .tmg_hf         (tmg_hf),
    .hf_align       (hf_align),
    .tx_offset      (tx_offset),
    .tmg_dl_slot    (tmg_dl_slot),
    .rx_deskew      (rx_deskew),
    .dl_cfg         (dl_cfg),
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
    .dl_rd_hop_mark (dl_rd_hop_mark),
    .dl_rd_hop_frame(dl_rd_hop_frame),
    .comma_locked   (comma_locked),
    .in_sync        (in_sync),
    .released       (released),
    .rx_fill        (rx_fill),
    .rx_hfn         (rx_hfn),
    .rx_bfn         (rx_bfn),
    .link_rx_run    (link_rx_run),
    .ev_sync_lost   (ev_sync_lost),
    .ev_rx_overflow (ev_rx_overflow),
    .ev_code_error  (ev_code_error),
    .ev_disp_error  (ev_disp_error),
    .ev_ctx_overflow(ev_dl_ctx_overflow),
    .rx_hf_start    (rx_hf_start)
  );

  // UPLINK
  link_ul u_ul (
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .core_rst_n      (core_rst_sync_n),
    .tx_rst_n        (tx_rst_sync_n),
    .core_rst_raw_n  (core_rst_n),
    .scan_en         (scan_en),
    .ul_cfg          (ul_cfg),
    .tx_fill         (tx_fill),
    .dfe_valid       (dfe_valid_q),
    .dfe_tag         (dfe_tag_q),
    .dfe_data        (dfe_data_q),
    .hop_valid       (hop_valid_q),
    .hop_ctx         (hop_ctx_q),
    .hop_mark        (hop_mark_q),
    .hop_frame       (hop_frame_q),
    .hop_hold        (hop_hold),
    .hop_data        (hop_data_q),
    .dfe_in_take     (dfe_in_take),
    .dfe_in_room     (dfe_in_room),
    .hop_in_drop     (hop_in_drop),
    .ul_wr_en        (ul_wr_en),
    .ul_wr_addr      (ul_wr_addr),
    .ul_wr_data      (ul_wr_data),
    .ul_rd_en        (ul_rd_en),
    .ul_rd_addr      (ul_rd_addr),
    .ul_rd_data      (ul_rd_data),
    .tmg_tx_hf       (tmg_tx_hf_q),
    .tmg_tx_hfn      (tmg_tx_hfn_q),
    .tmg_tx_bfn      (tmg_tx_bfn_q),
    .serdes_tx_data  (serdes_tx_data),
    .link_tx_run     (link_tx_run),
    .tx_aligned      (tx_aligned),
    .ev_tx_underflow (ev_tx_underflow),
    .ev_ctx_underflow(ev_ctx_underflow),
    .ev_ctx_overflow (ev_ul_ctx_overflow),
    .tx_hf_start     (tx_hf_start),
    .tx_word_index   (tx_word_index)
  );

  // ROUND-TRIP DELAY
  rtd_capture #(
    .RX_LATENCY(RX_HF_LATENCY)
  ) u_rtd (
    .rx_clk       (rx_clk),
    .tx_clk       (tx_clk),
    .core_clk     (core_clk),
    .rx_rst_n     (rx_rst_sync_n),
    .tx_rst_n     (tx_rst_sync_n),
    .core_rst_n   (core_rst_sync_n),
    .rx_rst_raw_n (rx_rst_n),
    .scan_en      (scan_en),
    .rx_hf_start  (rx_hf_start),
    .tx_hf_start  (tx_hf_start),
    .tx_word_index(tx_word_index),
    .tx_run       (link_tx_run),
    .rtd          (rtd),
    .rtd_valid    (rtd_valid)
  );

endmodule
