// Antenna-carrier demapper that cuts samples out of the IQ words and finds their context.
module rx_demap
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic word_valid,
  input  logic [31:0] word,
  input  logic [3:0] word_index,
  input  logic [HOP_FRAME_BITS-1:0] word_frame,
  input  logic [CONTEXTS-1:0] claim_word,      // contexts covering the slot that ends in the word
  input  logic [CONTEXTS-1:0] claim_last,      // contexts covering slot 15
  input  logic [CONTEXTS-1:0] take,            // the context writes this slot's sample
  output logic sample_valid,
  output logic [SAMPLE_BITS-1:0] sample,
  output logic [CTX_BITS-1:0] sample_ctx,
  output logic [HOP_FRAME_BITS-1:0] sample_frame   // label of the basic frame of the sample
);

  // SLOT OWNERS
  // The lowest-numbered enabled context that covers a slot owns it. Samples
  // of an owner that does not take them are dropped here.
  logic keep_word;
  logic keep_last;
  logic [CTX_BITS-1:0] owner_word;
  logic [CTX_BITS-1:0] owner_last;

  always_comb begin
    keep_word = 1'b0;
    keep_last = 1'b0;
    owner_word = '0;
    owner_last = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (claim_word[c]) begin
        keep_word = take[c];
        owner_word = CTX_BITS'(c);
      end
      if (claim_last[c]) begin
        keep_last = take[c];
        owner_last = CTX_BITS'(c);
      end
    end
  end

  // PREVIOUS WORD
  logic prev_clk;
  logic [31:0] prev;

  clk_gate u_prev_gate (
    .clk    (core_clk),
    .enable (word_valid),
    .scan_en(scan_en),
    .gclk   (prev_clk)
  );

  always_ff @(posedge prev_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prev <= '0;
    end else begin
      prev <= word;
    end
  end

  // SLOT CUT
  // Slot w ends in IQ word w and starts 2w bits from the top of the word
  // before. Word 14 also completes slot 15, which leaves one cycle later.
  logic [63:0] pair;
  logic [SAMPLE_BITS-1:0] slot_sample;
  logic last_word;

  assign pair = {word, prev};
  assign slot_sample = SAMPLE_BITS'(pair >> (6'd32 - {1'b0, word_index, 1'b0}));
  assign last_word = word_index == 4'd14;

  // SLOT 15 HOLD
  logic hold_pending;
  logic hold_clk;
  logic [SAMPLE_BITS-1:0] hold_sample;
  logic [CTX_BITS-1:0] hold_ctx;
  logic [HOP_FRAME_BITS-1:0] hold_frame;

  clk_gate u_hold_gate (
    .clk    (core_clk),
    .enable (word_valid && last_word),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_sample <= '0;
      hold_ctx <= '0;
      hold_frame <= '0;
    end else begin
      hold_sample <= word[31:2];
      hold_ctx <= owner_last;
      hold_frame <= word_frame;
    end
  end

  // OUTPUT
  logic out_clk;

  clk_gate u_out_gate (
    .clk    (core_clk),
    .enable (word_valid || hold_pending),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample <= '0;
      sample_ctx <= '0;
      sample_frame <= '0;
    end else if (word_valid) begin
      sample <= slot_sample;
      sample_ctx <= owner_word;
      sample_frame <= word_frame;
    end else begin
      sample <= hold_sample;
      sample_ctx <= hold_ctx;
      sample_frame <= hold_frame;
    end
  end

  // The control word lies between word 14 and the next word, so slot 15 never
  // meets a new word.
  hold_alone: assert property (@(posedge core_clk) disable iff (!core_rst_n) hold_pending |-> !word_valid);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_pending <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      hold_pending <= !flush && word_valid && last_word && keep_last;
      sample_valid <= !flush && (word_valid ? keep_word : hold_pending);
    end
  end

endmodule
