// Sample FIFO of the downlink contexts and their paired write and read of bank 2N.
module dl_ring_port
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic slot,                  // registered tmg_dl_slot

  input  logic sample_valid,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [CTX_BITS-1:0] sample_ctx,
  input  logic [HOP_FRAME_BITS-1:0] sample_frame,

  input  ctx_cfg_t cfg [CONTEXTS],
  input  logic [CONTEXTS-1:0] ready,
  input  logic [CONTEXTS-1:0] primed,
  input  logic [RING_ADDR_BITS-1:0] wr_offset [CONTEXTS],
  input  logic [RING_ADDR_BITS-1:0] rd_offset [CONTEXTS],
  output logic [CONTEXTS-1:0] advance,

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
  output logic [HOP_FRAME_BITS-1:0] dl_rd_hop_frame,   // label of the sample written with the read
  output logic ev_ctx_overflow
);

  // SAMPLE FIFO
  // Two entries in arrival order. A sample leaves in a read slot, where its
  // write and the read of the sample DELAY before it go out together. A
  // sample that finds the FIFO empty in a slot cycle passes it.
  logic [1:0] fill;
  logic pop;
  logic pass;
  logic push;
  logic head_clk;
  logic tail_clk;
  logic [SAMPLE_BITS-1:0] head_sample;
  logic [CTX_BITS-1:0] head_ctx;
  logic [HOP_FRAME_BITS-1:0] head_frame;
  logic [SAMPLE_BITS-1:0] tail_sample;
  logic [CTX_BITS-1:0] tail_ctx;
  logic [HOP_FRAME_BITS-1:0] tail_frame;
  logic head_load;
  logic tail_load;

  assign pop = slot && (fill != 2'd0);
  assign pass = slot && (fill == 2'd0) && sample_valid;
  assign push = sample_valid && !pass && ((fill != 2'd2) || pop);
  assign head_load = (push && ((fill == 2'd0) || (fill == 2'd1 && pop))) || (pop && fill == 2'd2);
  assign tail_load = push && (fill == 2'd2 || (fill == 2'd1 && !pop));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill <= '0;
      ev_ctx_overflow <= 1'b0;
    end else begin
      if (flush) begin
        fill <= '0;
      end else begin
        fill <= fill + 2'(push) - 2'(pop);
      end
      ev_ctx_overflow <= sample_valid && !pass && !push;
    end
  end

  clk_gate u_head_gate (
    .clk    (core_clk),
    .enable (head_load),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  clk_gate u_tail_gate (
    .clk    (core_clk),
    .enable (tail_load),
    .scan_en(scan_en),
    .gclk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_sample <= '0;
      head_ctx <= '0;
      head_frame <= '0;
    end else if (fill == 2'd2) begin
      head_sample <= tail_sample;
      head_ctx <= tail_ctx;
      head_frame <= tail_frame;
    end else begin
      head_sample <= sample;
      head_ctx <= sample_ctx;
      head_frame <= sample_frame;
    end
  end

  always_ff @(posedge tail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail_sample <= '0;
      tail_ctx <= '0;
      tail_frame <= '0;
    end else begin
      tail_sample <= sample;
      tail_ctx <= sample_ctx;
      tail_frame <= sample_frame;
    end
  end

  // CONTEXT SELECT
  logic [SAMPLE_BITS-1:0] out_sample;
  logic [CTX_BITS-1:0] out_ctx;
  logic [HOP_FRAME_BITS-1:0] out_frame;
  logic [CONTEXTS-1:0] out_sel;
  logic write_now;
  logic read_now;
  logic [RING_ADDR_BITS-1:0] out_wr_offset;
  logic [RING_ADDR_BITS-1:0] out_rd_offset;
  ctx_cfg_t out_cfg;

  assign out_sample = pass ? sample : head_sample;
  assign out_ctx = pass ? sample_ctx : head_ctx;
  assign out_frame = pass ? sample_frame : head_frame;

  always_comb begin
    out_wr_offset = '0;
    out_rd_offset = '0;
    out_cfg = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      out_sel[c] = out_ctx == CTX_BITS'(c);
      if (out_sel[c]) begin
        out_wr_offset = wr_offset[c];
        out_rd_offset = rd_offset[c];
        out_cfg = cfg[c];
      end
    end
  end

  // A sample whose context stopped since it arrived is dropped.
  assign advance = {CONTEXTS{pop || pass}} & out_sel & ready;
  assign write_now = |advance;
  assign read_now = |(advance & primed) && (out_cfg.to_dfe || out_cfg.to_hop);

  // BANK REQUESTS
  logic write_clk;
  logic read_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_wr_en <= 1'b0;
      dl_rd_en <= 1'b0;
    end else begin
      dl_wr_en <= write_now;
      dl_rd_en <= read_now;
    end
  end

  clk_gate u_write_gate (
    .clk    (core_clk),
    .enable (write_now),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_wr_addr <= '0;
      dl_wr_data <= '0;
    end else begin
      dl_wr_addr <= out_cfg.base + out_wr_offset;
      dl_wr_data <= out_sample;
    end
  end

  clk_gate u_read_gate (
    .clk    (core_clk),
    .enable (read_now),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_rd_addr <= '0;
      dl_rd_dfe <= 1'b0;
      dl_rd_tag <= '0;
      dl_rd_hop <= 1'b0;
      dl_rd_hop_link <= '0;
      dl_rd_hop_ctx <= '0;
      dl_rd_hop_frame <= '0;
    end else begin
      dl_rd_addr <= out_cfg.base + out_rd_offset;
      dl_rd_dfe <= out_cfg.to_dfe;
      dl_rd_tag <= out_cfg.tag;
      dl_rd_hop <= out_cfg.to_hop;
      dl_rd_hop_link <= out_cfg.hop_link;
      dl_rd_hop_ctx <= out_cfg.hop_ctx;
      dl_rd_hop_frame <= out_frame;
    end
  end

endmodule
