// Uplink ring port: context writes and mapper reads on bank 2N+1.
module ul_ring_port
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // CONTEXT WRITES
  input  logic [RING_ADDR_BITS-1:0] ring_base [CONTEXTS],
  input  logic [CONTEXTS-1:0] wr_req,
  input  logic [SAMPLE_BITS-1:0] wr_sample [CONTEXTS],
  input  logic [RING_ADDR_BITS-1:0] wr_offset [CONTEXTS],
  input  logic [CONTEXTS-1:0] ring_full,
  output logic [CONTEXTS-1:0] wr_grant,

  // MAPPER READS
  input  logic [CONTEXTS-1:0] owner,            // one-hot slot owner, or none
  input  logic [CONTEXTS-1:0] started,
  input  logic [CONTEXTS-1:0] ring_empty,
  input  logic [RING_ADDR_BITS-1:0] rd_offset [CONTEXTS],
  output logic [CONTEXTS-1:0] rd_grant,
  output logic [CONTEXTS-1:0] rd_miss,          // owned slot read from an empty ring
  output logic rd_valid,                        // sample of the read issued five cycles before
  output logic [SAMPLE_BITS-1:0] rd_sample,
  output logic ev_underflow,

  // BANK 2N+1
  output logic ul_wr_en,
  output logic [RING_ADDR_BITS-1:0] ul_wr_addr,
  output logic [SAMPLE_BITS-1:0] ul_wr_data,
  output logic ul_rd_en,
  output logic [RING_ADDR_BITS-1:0] ul_rd_addr,
  input  logic [SAMPLE_BITS-1:0] ul_rd_data
);

  logic [CONTEXTS-1:0] mask_q;                  // contexts after the last grant
  logic [CONTEXTS-1:0] masked;
  logic [CONTEXTS-1:0] full_unmasked;
  logic any_grant;
  logic grant_full;
  logic [SAMPLE_BITS-1:0] grant_sample;
  logic [RING_ADDR_BITS-1:0] grant_base;
  logic [RING_ADDR_BITS-1:0] grant_offset;
  logic wr_valid_q;
  logic [SAMPLE_BITS-1:0] wr_sample_q;
  logic [RING_ADDR_BITS-1:0] wr_base_q;
  logic [RING_ADDR_BITS-1:0] wr_offset_q;
  logic wr_stage_clk;
  logic wr_out_clk;
  logic any_read;
  logic [RING_ADDR_BITS-1:0] read_base;
  logic [RING_ADDR_BITS-1:0] read_offset;
  logic rd_valid_q;
  logic [RING_ADDR_BITS-1:0] rd_base_q;
  logic [RING_ADDR_BITS-1:0] rd_offset_q;
  logic rd_stage_clk;
  logic rd_wait_q;
  logic rd_return_q;
  logic rd_data_clk;

  // WRITE ARBITER
  assign masked = wr_req & mask_q;
  assign full_unmasked = wr_req & (~wr_req + 1'b1);
  assign wr_grant = (masked != '0) ? masked & (~masked + 1'b1) : full_unmasked;
  assign any_grant = wr_req != '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mask_q <= '0;
    end else if (any_grant) begin
      mask_q <= ~((wr_grant << 1) - 1'b1);
    end
  end

  always_comb begin
    grant_full = 1'b0;
    grant_sample = '0;
    grant_base = '0;
    grant_offset = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_full |= wr_grant[c] & ring_full[c];
      grant_sample |= {SAMPLE_BITS{wr_grant[c]}} & wr_sample[c];
      grant_base |= {RING_ADDR_BITS{wr_grant[c]}} & ring_base[c];
      grant_offset |= {RING_ADDR_BITS{wr_grant[c]}} & wr_offset[c];
    end
  end

  // WRITE STAGE
  // A sample that finds its ring full was already counted as dropped by its context.
  clk_gate u_wr_stage_gate (
    .clk    (core_clk),
    .enable (any_grant),
    .scan_en(scan_en),
    .gclk   (wr_stage_clk)
  );

  always_ff @(posedge wr_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_sample_q <= '0;
      wr_base_q <= '0;
      wr_offset_q <= '0;
    end else begin
      wr_sample_q <= grant_sample;
      wr_base_q <= grant_base;
      wr_offset_q <= grant_offset;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_valid_q <= 1'b0;
      ul_wr_en <= 1'b0;
    end else begin
      wr_valid_q <= any_grant & !grant_full;
      ul_wr_en <= wr_valid_q;
    end
  end

  clk_gate u_wr_out_gate (
    .clk    (core_clk),
    .enable (wr_valid_q),
    .scan_en(scan_en),
    .gclk   (wr_out_clk)
  );

  always_ff @(posedge wr_out_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ul_wr_addr <= '0;
      ul_wr_data <= '0;
    end else begin
      ul_wr_addr <= wr_base_q + wr_offset_q;
      ul_wr_data <= wr_sample_q;
    end
  end

  // READ ISSUE
  // The mapper sees a new sample one cycle after its write was granted, and the
  // read stage below adds one more, so a read reaches the bank an edge after the
  // write of the same entry.
  assign rd_grant = owner & started & ~ring_empty;
  assign any_read = rd_grant != '0;
  assign rd_miss = owner & started & ring_empty;
  assign ev_underflow = rd_miss != '0;

  always_comb begin
    read_base = '0;
    read_offset = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      read_base |= {RING_ADDR_BITS{rd_grant[c]}} & ring_base[c];
      read_offset |= {RING_ADDR_BITS{rd_grant[c]}} & rd_offset[c];
    end
  end

  clk_gate u_rd_stage_gate (
    .clk    (core_clk),
    .enable (any_read),
    .scan_en(scan_en),
    .gclk   (rd_stage_clk)
  );

  always_ff @(posedge rd_stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_base_q <= '0;
      rd_offset_q <= '0;
    end else begin
      rd_base_q <= read_base;
      rd_offset_q <= read_offset;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid_q <= 1'b0;
      ul_rd_en <= 1'b0;
      ul_rd_addr <= '0;
      rd_wait_q <= 1'b0;
      rd_return_q <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid_q <= any_read;
      ul_rd_en <= rd_valid_q;
      ul_rd_addr <= rd_base_q + rd_offset_q;
      rd_wait_q <= ul_rd_en;
      rd_return_q <= rd_wait_q;
      rd_valid <= rd_return_q;
    end
  end

  // READ RETURN
  // The top registers the bank's read data next to the bank, so it arrives one edge
  // after the bank's own output.
  clk_gate u_rd_data_gate (
    .clk    (core_clk),
    .enable (rd_return_q),
    .scan_en(scan_en),
    .gclk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_sample <= '0;
    end else begin
      rd_sample <= ul_rd_data;
    end
  end

endmodule
