// Uplink mapper: packs the context slots into IQ words for the transmit buffer.
module tx_map
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic run,                             // core half of the transmit buffer released

  // SETTINGS
  input  logic [7:0] tx_fill,
  input  logic tx_aligned,
  input  ctx_cfg_t cfg [CONTEXTS],
  input  logic [CONTEXTS-1:0] live,
  output logic paced,                           // aligned, and the buffer has reached its fill

  // RING READS
  output logic [CONTEXTS-1:0] owner,
  output logic [CONTEXTS-1:0] owner_first,      // and the slot is the first of the container
  output logic [HOP_FRAME_BITS-1:0] owner_frame,  // basic frame of that slot, modulo 8
  output logic [HOP_FRAME_BITS-1:0] hop_lead,     // basic frames from a hop label to its read
  input  logic rd_valid,
  input  logic [SAMPLE_BITS-1:0] rd_sample,

  // TRANSMIT BUFFER
  input  logic [BUF_ADDR_BITS:0] buf_rptr,
  output logic buf_write,
  output logic [31:0] buf_data,
  output logic mark_load,
  output logic [BUF_ADDR_BITS:0] mark_addr
);

  localparam int STAGES = 6;

  logic [7:0] fill_limit_q;
  logic fill_clk;
  logic [BUF_ADDR_BITS:0] limit_q;
  logic [BUF_ADDR_BITS:0] issue_ptr;
  logic [BUF_ADDR_BITS:0] headroom;
  logic issue;
  logic [3:0] slot_q;
  logic [7:0] frame_q;
  logic [CONTEXTS-1:0] covers;
  logic [CONTEXTS-1:0] first_owner;
  logic [CONTEXTS-1:0] at_first;
  logic [STAGES-1:0] valid_q;                   // slot issued one to six cycles before
  logic [3:0] slot_pipe_q [STAGES];
  logic [SAMPLE_BITS-1:0] sample;
  logic [61:0] wide;
  logic [29:0] left_q;                          // bits of the block not yet in a word
  logic left_clk;

  // FILL LIMIT
  // TX_FILL is taken over only while the framer is not aligned.
  clk_gate u_fill_gate (
    .clk    (core_clk),
    .enable (!tx_aligned),
    .scan_en(scan_en),
    .gclk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_limit_q <= '0;
    end else begin
      fill_limit_q <= tx_fill;
    end
  end

  // HOP LEAD
  // A hop sample labelled with basic frame L of the core count reaches the uplink context less
  // than 2.5 basic frames after that frame starts, and the mapper issues its slots at most
  // ceil(TX_FILL / 15) basic frames ahead of the core count. A hop-fed context that completes
  // its count with a sample of label L reads its first slot in the mapper's basic frame
  // L + hop_lead, which therefore lies ahead (plan, Hop forwarding).
  localparam int HOP_MARGIN = 3;

  always_comb begin
    hop_lead = HOP_FRAME_BITS'(HOP_MARGIN);
    for (int k = 0; k < 17; k++) begin
      if (fill_limit_q > 8'(IQ_WORDS * k)) begin
        hop_lead = hop_lead + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      limit_q <= '0;
    end else begin
      limit_q <= buf_rptr + {1'b0, fill_limit_q};
    end
  end

  // SLOT ISSUE
  // Words are counted when issued, so the reads in flight are inside the limit.
  assign headroom = limit_q - issue_ptr;
  assign issue = run && headroom != '0 && !headroom[BUF_ADDR_BITS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_q <= '0;
      frame_q <= '0;
      issue_ptr <= '0;
    end else if (!run) begin
      slot_q <= '0;
      frame_q <= '0;
      issue_ptr <= '0;
    end else if (issue) begin
      slot_q <= slot_q + 1'b1;
      if (slot_q == 4'd15) begin
        frame_q <= frame_q + 1'b1;
      end
      if (slot_q != 4'd0) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
    end
  end

  // LINE RATE
  // A strobe can align the framer before the buffer holds TX_FILL words, and the mapper then
  // catches up at the core rate. The contexts start only once the fill is reached, so that each
  // ring is read once per basic frame and the delay through the buffer is TX_FILL words.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      paced <= 1'b0;
    end else if (!run || !tx_aligned) begin
      paced <= 1'b0;
    end else if (!issue) begin
      paced <= 1'b1;
    end
  end

  // The mark toggles when slot 0 is issued, eight cycles before the pointer that
  // shows its word is published, so the framer learns of a mark before it can
  // read past it.
  assign mark_load = issue && slot_q == 4'd0 && frame_q == 8'd0;
  assign mark_addr = issue_ptr;

  // SLOT OWNER
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      covers[c] = live[c]
               && slot_q >= cfg[c].first
               && {1'b0, slot_q} < {1'b0, cfg[c].first} + cfg[c].count;
      at_first[c] = slot_q == cfg[c].first;
    end
  end

  assign first_owner = covers & (~covers + 1'b1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owner <= '0;
      owner_first <= '0;
      owner_frame <= '0;
    end else begin
      owner <= issue ? first_owner : '0;
      owner_first <= issue ? first_owner & at_first : '0;
      owner_frame <= frame_q[HOP_FRAME_BITS-1:0];
    end
  end

  // SLOT PIPELINE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= '0;
      for (int i = 0; i < STAGES; i++) begin
        slot_pipe_q[i] <= '0;
      end
    end else begin
      valid_q <= run ? {valid_q[STAGES-2:0], issue} : '0;
      slot_pipe_q[0] <= slot_q;
      for (int i = 1; i < STAGES; i++) begin
        slot_pipe_q[i] <= slot_pipe_q[i-1];
      end
    end
  end

  // WORD ASSEMBLY
  // Slot s starts at bit 30s of the block, so it fills the top 2s bits of a word
  // and leaves 30-2s bits for the next one.
  assign sample = rd_valid ? rd_sample : '0;
  assign wide = {sample, 32'd0} >> {slot_pipe_q[STAGES-1], 1'b0};
  assign buf_data = {2'b00, left_q} | wide[31:0];
  assign buf_write = valid_q[STAGES-1] && slot_pipe_q[STAGES-1] != 4'd0;

  clk_gate u_left_gate (
    .clk    (core_clk),
    .enable (valid_q[STAGES-1]),
    .scan_en(scan_en),
    .gclk   (left_clk)
  );

  always_ff @(posedge left_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      left_q <= '0;
    end else begin
      left_q <= wide[61:32];
    end
  end

endmodule
