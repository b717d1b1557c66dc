// Top level of the fronthaul delay engine: four link partitions, delay memory and shared units.
module fde_top
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic rx_clk0,
  input  logic rx_clk1,
  input  logic rx_clk2,
  input  logic rx_clk3,
  input  logic tx_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic rx_rst0_n,
  input  logic rx_rst1_n,
  input  logic rx_rst2_n,
  input  logic rx_rst3_n,
  input  logic tx_rst_n,

  // SERDES
  input  logic [39:0] serdes_rx0_data,
  input  logic [39:0] serdes_rx1_data,
  input  logic [39:0] serdes_rx2_data,
  input  logic [39:0] serdes_rx3_data,
  output logic [39:0] serdes_tx0_data,
  output logic [39:0] serdes_tx1_data,
  output logic [39:0] serdes_tx2_data,
  output logic [39:0] serdes_tx3_data,

  // DFE DOWNLINK
  output logic [1:0] dfe_dl_valid,
  input  logic dfe_dl_ready,
  output logic [31:0] dfe_dl_iq0,
  output logic [2:0] dfe_dl_tag0,
  output logic [31:0] dfe_dl_iq1,
  output logic [2:0] dfe_dl_tag1,

  // DFE UPLINK
  input  logic [1:0] dfe_ul_valid,
  output logic dfe_ul_ready,
  input  logic [31:0] dfe_ul_iq0,
  input  logic [2:0] dfe_ul_tag0,
  input  logic [31:0] dfe_ul_iq1,
  input  logic [2:0] dfe_ul_tag1,

  // REGISTER PORT AND FRAME PULSE
  input  logic reg_req,
  input  logic reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_irq,
  input  logic frame_pulse,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // CLOCKS
  logic core_clock;
  logic tx_clock;
  logic [LINKS-1:0] rx_clock;

  clk_mux u_core_clk_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (core_clock)
  );

  clk_mux u_rx_clk_mux0 (
    .func_clk (rx_clk0),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[0])
  );

  clk_mux u_rx_clk_mux1 (
    .func_clk (rx_clk1),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[1])
  );

  clk_mux u_rx_clk_mux2 (
    .func_clk (rx_clk2),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[2])
  );

  clk_mux u_rx_clk_mux3 (
    .func_clk (rx_clk3),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[3])
  );

  clk_mux u_tx_clk_mux (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock)
  );

  // RESETS
  // The partitions take the raw reset pins and synchronize them themselves.
  logic core_reset_n;
  logic tx_reset_n;

  rst_sync u_core_rst_sync (
    .clk      (core_clock),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  rst_sync u_tx_rst_sync (
    .clk      (tx_clock),
    .rst_in_n (tx_rst_n),
    .test_mode(test_mode),
    .rst_out_n(tx_reset_n)
  );

  // PARTITION BOUNDARY
  logic tmg_hf;
  logic tmg_align;
  logic [7:0] tmg_tx_offset;
  logic tmg_hop_hold;
  logic tmg_tx_hf;
  logic [7:0] tmg_tx_hfn;
  logic [11:0] tmg_tx_bfn;
  logic [LINKS-1:0] tmg_dl_slot;
  logic [LINKS-1:0] cfg_req;
  logic cfg_wr;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [LINKS-1:0] cfg_ack;
  logic [LINKS-1:0][31:0] cfg_rdata;
  logic [LINKS-1:0] link_irq;
  logic [LINKS-1:0] dl_wr_en;
  logic [LINKS-1:0][RING_ADDR_BITS-1:0] dl_wr_addr;
  logic [LINKS-1:0][SAMPLE_BITS-1:0] dl_wr_data;
  logic [LINKS-1:0] dl_rd_en;
  logic [LINKS-1:0][RING_ADDR_BITS-1:0] dl_rd_addr;
  logic [LINKS-1:0] dl_rd_dfe;
  logic [LINKS-1:0][TAG_BITS-1:0] dl_rd_tag;
  logic [LINKS-1:0] dl_rd_hop;
  logic [LINKS-1:0][1:0] dl_rd_hop_link;
  logic [LINKS-1:0][CTX_BITS-1:0] dl_rd_hop_ctx;
  logic [LINKS-1:0][1:0] dl_rd_hop_mark;
  logic [LINKS-1:0][HOP_FRAME_BITS-1:0] dl_rd_hop_frame;
  logic [LINKS-1:0] ul_wr_en;
  logic [LINKS-1:0][RING_ADDR_BITS-1:0] ul_wr_addr;
  logic [LINKS-1:0][SAMPLE_BITS-1:0] ul_wr_data;
  logic [LINKS-1:0] ul_rd_en;
  logic [LINKS-1:0][RING_ADDR_BITS-1:0] ul_rd_addr;
  logic [LINKS-1:0][SAMPLE_BITS-1:0] ul_rd_data;
  logic [1:0] ul_lane_valid;
  logic [1:0][TAG_BITS-1:0] ul_lane_tag;
  logic [1:0][SAMPLE_BITS-1:0] ul_lane_sample;
  logic [LINKS-1:0] dfe_in_take;
  logic [LINKS-1:0] dfe_in_room;
  logic [LINKS-1:0] hop_in_valid;
  logic [LINKS-1:0][CTX_BITS-1:0] hop_in_ctx;
  logic [LINKS-1:0][1:0] hop_in_mark;
  logic [LINKS-1:0][HOP_FRAME_BITS-1:0] hop_in_frame;
  logic [LINKS-1:0][SAMPLE_BITS-1:0] hop_in_data;
  logic [LINKS-1:0] hop_in_drop;

  // LINK PARTITIONS
  fde_link u_link0 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock[0]),
    .tx_clk        (tx_clock),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst0_n),
    .tx_rst_n      (tx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .serdes_rx_data(serdes_rx0_data),
    .serdes_tx_data(serdes_tx0_data),
    .tmg_hf        (tmg_hf),
    .hf_align      (tmg_align),
    .tx_offset     (tmg_tx_offset),
    .hop_hold      (tmg_hop_hold),
    .tmg_dl_slot   (tmg_dl_slot[0]),
    .tmg_tx_hf     (tmg_tx_hf),
    .tmg_tx_hfn    (tmg_tx_hfn),
    .tmg_tx_bfn    (tmg_tx_bfn),
    .cfg_req       (cfg_req[0]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .link_irq      (link_irq[0]),
    .dl_wr_en      (dl_wr_en[0]),
    .dl_wr_addr    (dl_wr_addr[0]),
    .dl_wr_data    (dl_wr_data[0]),
    .dl_rd_en      (dl_rd_en[0]),
    .dl_rd_addr    (dl_rd_addr[0]),
    .dl_rd_dfe     (dl_rd_dfe[0]),
    .dl_rd_tag     (dl_rd_tag[0]),
    .dl_rd_hop     (dl_rd_hop[0]),
    .dl_rd_hop_link(dl_rd_hop_link[0]),
    .dl_rd_hop_ctx (dl_rd_hop_ctx[0]),
    .dl_rd_hop_mark(dl_rd_hop_mark[0]),
    .dl_rd_hop_frame(dl_rd_hop_frame[0]),
    .ul_wr_en      (ul_wr_en[0]),
    .ul_wr_addr    (ul_wr_addr[0]),
    .ul_wr_data    (ul_wr_data[0]),
    .ul_rd_en      (ul_rd_en[0]),
    .ul_rd_addr    (ul_rd_addr[0]),
    .ul_rd_data    (ul_rd_data[0]),
    .dfe_in_valid  (ul_lane_valid[0]),
    .dfe_in_tag    (ul_lane_tag[0]),
    .dfe_in_data   (ul_lane_sample[0]),
    .dfe_in_take   (dfe_in_take[0]),
    .dfe_in_room   (dfe_in_room[0]),
    .hop_in_valid  (hop_in_valid[0]),
    .hop_in_ctx    (hop_in_ctx[0]),
    .hop_in_mark   (hop_in_mark[0]),
    .hop_in_frame  (hop_in_frame[0]),
    .hop_in_data   (hop_in_data[0]),
    .hop_in_drop   (hop_in_drop[0])
  );

  fde_link u_link1 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock[1]),
    .tx_clk        (tx_clock),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst1_n),
    .tx_rst_n      (tx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .serdes_rx_data(serdes_rx1_data),
    .serdes_tx_data(serdes_tx1_data),
    .tmg_hf        (tmg_hf),
    .hf_align      (tmg_align),
    .tx_offset     (tmg_tx_offset),
    .hop_hold      (tmg_hop_hold),
    .tmg_dl_slot   (tmg_dl_slot[1]),
    .tmg_tx_hf     (tmg_tx_hf),
    .tmg_tx_hfn    (tmg_tx_hfn),
    .tmg_tx_bfn    (tmg_tx_bfn),
    .cfg_req       (cfg_req[1]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .link_irq      (link_irq[1]),
    .dl_wr_en      (dl_wr_en[1]),
    .dl_wr_addr    (dl_wr_addr[1]),
    .dl_wr_data    (dl_wr_data[1]),
    .dl_rd_en      (dl_rd_en[1]),
    .dl_rd_addr    (dl_rd_addr[1]),
    .dl_rd_dfe     (dl_rd_dfe[1]),
    .dl_rd_tag     (dl_rd_tag[1]),
    .dl_rd_hop     (dl_rd_hop[1]),
    .dl_rd_hop_link(dl_rd_hop_link[1]),
    .dl_rd_hop_ctx (dl_rd_hop_ctx[1]),
    .dl_rd_hop_mark(dl_rd_hop_mark[1]),
    .dl_rd_hop_frame(dl_rd_hop_frame[1]),
    .ul_wr_en      (ul_wr_en[1]),
    .ul_wr_addr    (ul_wr_addr[1]),
    .ul_wr_data    (ul_wr_data[1]),
    .ul_rd_en      (ul_rd_en[1]),
    .ul_rd_addr    (ul_rd_addr[1]),
    .ul_rd_data    (ul_rd_data[1]),
    .dfe_in_valid  (ul_lane_valid[0]),
    .dfe_in_tag    (ul_lane_tag[0]),
    .dfe_in_data   (ul_lane_sample[0]),
    .dfe_in_take   (dfe_in_take[1]),
    .dfe_in_room   (dfe_in_room[1]),
    .hop_in_valid  (hop_in_valid[1]),
    .hop_in_ctx    (hop_in_ctx[1]),
    .hop_in_mark   (hop_in_mark[1]),
    .hop_in_frame  (hop_in_frame[1]),
    .hop_in_data   (hop_in_data[1]),
    .hop_in_drop   (hop_in_drop[1])
  );

  fde_link u_link2 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock[2]),
    .tx_clk        (tx_clock),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst2_n),
    .tx_rst_n      (tx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .serdes_rx_data(serdes_rx2_data),
    .serdes_tx_data(serdes_tx2_data),
    .tmg_hf        (tmg_hf),
    .hf_align      (tmg_align),
    .tx_offset     (tmg_tx_offset),
    .hop_hold      (tmg_hop_hold),
    .tmg_dl_slot   (tmg_dl_slot[2]),
    .tmg_tx_hf     (tmg_tx_hf),
    .tmg_tx_hfn    (tmg_tx_hfn),
    .tmg_tx_bfn    (tmg_tx_bfn),
    .cfg_req       (cfg_req[2]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .link_irq      (link_irq[2]),
    .dl_wr_en      (dl_wr_en[2]),
    .dl_wr_addr    (dl_wr_addr[2]),
    .dl_wr_data    (dl_wr_data[2]),
    .dl_rd_en      (dl_rd_en[2]),
    .dl_rd_addr    (dl_rd_addr[2]),
    .dl_rd_dfe     (dl_rd_dfe[2]),
    .dl_rd_tag     (dl_rd_tag[2]),
    .dl_rd_hop     (dl_rd_hop[2]),
    .dl_rd_hop_link(dl_rd_hop_link[2]),
    .dl_rd_hop_ctx (dl_rd_hop_ctx[2]),
    .dl_rd_hop_mark(dl_rd_hop_mark[2]),
    .dl_rd_hop_frame(dl_rd_hop_frame[2]),
    .ul_wr_en      (ul_wr_en[2]),
    .ul_wr_addr    (ul_wr_addr[2]),
    .ul_wr_data    (ul_wr_data[2]),
    .ul_rd_en      (ul_rd_en[2]),
    .ul_rd_addr    (ul_rd_addr[2]),
    .ul_rd_data    (ul_rd_data[2]),
    .dfe_in_valid  (ul_lane_valid[1]),
    .dfe_in_tag    (ul_lane_tag[1]),
    .dfe_in_data   (ul_lane_sample[1]),
    .dfe_in_take   (dfe_in_take[2]),
    .dfe_in_room   (dfe_in_room[2]),
    .hop_in_valid  (hop_in_valid[2]),
    .hop_in_ctx    (hop_in_ctx[2]),
    .hop_in_mark   (hop_in_mark[2]),
    .hop_in_frame  (hop_in_frame[2]),
    .hop_in_data   (hop_in_data[2]),
    .hop_in_drop   (hop_in_drop[2])
  );

  fde_link u_link3 (
    .core_clk      (core_clock),
    .rx_clk        (rx_clock[3]),
    .tx_clk        (tx_clock),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst3_n),
    .tx_rst_n      (tx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .serdes_rx_data(serdes_rx3_data),
    .serdes_tx_data(serdes_tx3_data),
    .tmg_hf        (tmg_hf),
    .hf_align      (tmg_align),
    .tx_offset     (tmg_tx_offset),
    .hop_hold      (tmg_hop_hold),
    .tmg_dl_slot   (tmg_dl_slot[3]),
    .tmg_tx_hf     (tmg_tx_hf),
    .tmg_tx_hfn    (tmg_tx_hfn),
    .tmg_tx_bfn    (tmg_tx_bfn),
    .cfg_req       (cfg_req[3]),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .link_irq      (link_irq[3]),
    .dl_wr_en      (dl_wr_en[3]),
    .dl_wr_addr    (dl_wr_addr[3]),
    .dl_wr_data    (dl_wr_data[3]),
    .dl_rd_en      (dl_rd_en[3]),
    .dl_rd_addr    (dl_rd_addr[3]),
    .dl_rd_dfe     (dl_rd_dfe[3]),
    .dl_rd_tag     (dl_rd_tag[3]),
    .dl_rd_hop     (dl_rd_hop[3]),
    .dl_rd_hop_link(dl_rd_hop_link[3]),
    .dl_rd_hop_ctx (dl_rd_hop_ctx[3]),
    .dl_rd_hop_mark(dl_rd_hop_mark[3]),
    .dl_rd_hop_frame(dl_rd_hop_frame[3]),
    .ul_wr_en      (ul_wr_en[3]),
    .ul_wr_addr    (ul_wr_addr[3]),
    .ul_wr_data    (ul_wr_data[3]),
    .ul_rd_en      (ul_rd_en[3]),
    .ul_rd_addr    (ul_rd_addr[3]),
    .ul_rd_data    (ul_rd_data[3]),
    .dfe_in_valid  (ul_lane_valid[1]),
    .dfe_in_tag    (ul_lane_tag[1]),
    .dfe_in_data   (ul_lane_sample[1]),
    .dfe_in_take   (dfe_in_take[3]),
    .dfe_in_room   (dfe_in_room[3]),
    .hop_in_valid  (hop_in_valid[3]),
    .hop_in_ctx    (hop_in_ctx[3]),
    .hop_in_mark   (hop_in_mark[3]),
    .hop_in_frame  (hop_in_frame[3]),
    .hop_in_data   (hop_in_data[3]),
    .hop_in_drop   (hop_in_drop[3])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[23:16] = '0;

  // FRAME TIMING
  logic event_toggle;
  logic event_align;
  logic [11:0] event_bfn;
  logic tx_off_toggle;
  logic tx_aligned;
  logic tx_answer_toggle;
  logic tx_answer_align;
  logic [6:0] tx_answer_word;
  logic tmg_write;
  logic [31:0] tmg_rdata;
  logic tmg_irq;

  frame_timing u_frame_timing (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .tx_rst_pin_n (tx_rst_n),
    .frame_pulse  (frame_pulse),
    .event_toggle (event_toggle),
    .event_align  (event_align),
    .event_bfn    (event_bfn),
    .tx_off_toggle(tx_off_toggle),
    .tx_aligned   (tx_aligned),
    .tx_answer_toggle(tx_answer_toggle),
    .tx_answer_align (tx_answer_align),
    .tx_answer_word  (tx_answer_word),
    .tmg_hf       (tmg_hf),
    .tmg_align    (tmg_align),
    .tmg_tx_offset(tmg_tx_offset),
    .tmg_hop_hold (tmg_hop_hold),
    .reg_write    (tmg_write),
    .reg_addr     (cfg_addr),
    .reg_wdata    (cfg_wdata),
    .reg_rdata    (tmg_rdata),
    .irq          (tmg_irq)
  );

  tx_timing u_tx_timing (
    .clk           (tx_clock),
    .rst_n         (tx_reset_n),
    .scan_en       (scan_en),
    .core_rst_pin_n(core_rst_n),
    .event_toggle  (event_toggle),
    .event_align   (event_align),
    .event_bfn     (event_bfn),
    .off_toggle    (tx_off_toggle),
    .aligned       (tx_aligned),
    .answer_toggle (tx_answer_toggle),
    .answer_align  (tx_answer_align),
    .answer_word   (tx_answer_word),
    .tmg_tx_hf     (tmg_tx_hf),
    .tmg_tx_hfn    (tmg_tx_hfn),
    .tmg_tx_bfn    (tmg_tx_bfn)
  );

  // REGISTER PORT
  logic dfe_write;
  logic hop_write;
  logic [31:0] dfe_rdata;
  logic [31:0] hop_rdata;
  logic dfe_irq;
  logic hop_irq;

  reg_port u_reg_port (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .reg_req  (reg_req),
    .reg_wr   (reg_wr),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq  (reg_irq),
    .cfg_req  (cfg_req),
    .cfg_wr   (cfg_wr),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack),
    .cfg_rdata(cfg_rdata),
    .link_irq (link_irq),
    .tmg_write(tmg_write),
    .dfe_write(dfe_write),
    .hop_write(hop_write),
    .tmg_rdata(tmg_rdata),
    .dfe_rdata(dfe_rdata),
    .hop_rdata(hop_rdata),
    .tmg_irq  (tmg_irq),
    .dfe_irq  (dfe_irq),
    .hop_irq  (hop_irq)
  );

  // DELAY MEMORY
  logic [1:0] pair_dfe_valid;
  logic [1:0][TAG_BITS-1:0] pair_tag;
  logic [1:0] pair_hop_valid;
  logic [1:0][1:0] pair_hop_link;
  logic [1:0][CTX_BITS-1:0] pair_hop_ctx;
  logic [1:0][1:0] pair_hop_mark;
  logic [1:0][HOP_FRAME_BITS-1:0] pair_hop_frame;
  logic [1:0][SAMPLE_BITS-1:0] pair_sample;

  dm_xbar u_dm_xbar (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .dl_wr_en      (dl_wr_en),
    .dl_wr_addr    (dl_wr_addr),
    .dl_wr_data    (dl_wr_data),
    .dl_rd_en      (dl_rd_en),
    .dl_rd_addr    (dl_rd_addr),
    .dl_rd_dfe     (dl_rd_dfe),
    .dl_rd_tag     (dl_rd_tag),
    .dl_rd_hop     (dl_rd_hop),
    .dl_rd_hop_link(dl_rd_hop_link),
    .dl_rd_hop_ctx (dl_rd_hop_ctx),
    .dl_rd_hop_mark(dl_rd_hop_mark),
    .dl_rd_hop_frame(dl_rd_hop_frame),
    .tmg_dl_slot   (tmg_dl_slot),
    .ul_wr_en      (ul_wr_en),
    .ul_wr_addr    (ul_wr_addr),
    .ul_wr_data    (ul_wr_data),
    .ul_rd_en      (ul_rd_en),
    .ul_rd_addr    (ul_rd_addr),
    .ul_rd_data    (ul_rd_data),
    .pair_dfe_valid(pair_dfe_valid),
    .pair_tag      (pair_tag),
    .pair_hop_valid(pair_hop_valid),
    .pair_hop_link (pair_hop_link),
    .pair_hop_ctx  (pair_hop_ctx),
    .pair_hop_mark (pair_hop_mark),
    .pair_hop_frame(pair_hop_frame),
    .pair_sample   (pair_sample)
  );

  // DFE PORT
  dfe_port u_dfe_port (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .lane_valid  (pair_dfe_valid),
    .lane_tag    (pair_tag),
    .lane_sample (pair_sample),
    .dfe_dl_valid(dfe_dl_valid),
    .dfe_dl_ready(dfe_dl_ready),
    .dfe_dl_iq0  (dfe_dl_iq0),
    .dfe_dl_tag0 (dfe_dl_tag0),
    .dfe_dl_iq1  (dfe_dl_iq1),
    .dfe_dl_tag1 (dfe_dl_tag1),
    .dfe_ul_valid(dfe_ul_valid),
    .dfe_ul_ready(dfe_ul_ready),
    .dfe_ul_iq0  (dfe_ul_iq0),
    .dfe_ul_tag0 (dfe_ul_tag0),
    .dfe_ul_iq1  (dfe_ul_iq1),
    .dfe_ul_tag1 (dfe_ul_tag1),
    .ul_valid    (ul_lane_valid),
    .ul_tag      (ul_lane_tag),
    .ul_sample   (ul_lane_sample),
    .dfe_in_take (dfe_in_take),
    .dfe_in_room (dfe_in_room),
    .reg_write   (dfe_write),
    .reg_addr    (cfg_addr),
    .reg_wdata   (cfg_wdata),
    .reg_rdata   (dfe_rdata),
    .irq         (dfe_irq)
  );

  // HOP SWITCH
  hop_switch u_hop_switch (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .pair_valid  (pair_hop_valid),
    .pair_link   (pair_hop_link),
    .pair_ctx    (pair_hop_ctx),
    .pair_mark   (pair_hop_mark),
    .pair_frame  (pair_hop_frame),
    .pair_sample (pair_sample),
    .hop_in_valid(hop_in_valid),
    .hop_in_ctx  (hop_in_ctx),
    .hop_in_mark (hop_in_mark),
    .hop_in_frame(hop_in_frame),
    .hop_in_data (hop_in_data),
    .hop_in_drop (hop_in_drop),
    .reg_write   (hop_write),
    .reg_addr    (cfg_addr),
    .reg_wdata   (cfg_wdata),
    .reg_rdata   (hop_rdata),
    .irq         (hop_irq)
  );

endmodule
