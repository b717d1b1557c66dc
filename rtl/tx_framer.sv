// Transmit framer: control words from transmit timing, IQ words from the transmit buffer.
module tx_framer
  import fde_pkg::*;
(
  input  logic tx_clk,
  input  logic tx_rst_n,
  input  logic tx_active,                       // transmit half of the buffer released

  // TRANSMIT TIMING
  input  logic hf_strobe,                       // word 0 of a transmit hyperframe
  input  logic [7:0] hfn,
  input  logic [11:0] bfn,

  // TRANSMIT BUFFER
  input  logic buf_empty,
  input  logic buf_at_mark,
  input  logic [31:0] buf_data,
  output logic buf_read,
  output logic buf_skip,

  // ENCODER
  output logic [31:0] word,
  output logic [3:0] k,

  // STATUS
  output logic aligned,
  output logic ev_underflow,
  output logic [11:0] word_index               // word now leaving the framer's first stage
);

  typedef enum logic [2:0] {
    CW_ZERO,
    CW_SYNC,
    CW_HFN,
    CW_BFN_LOW,
    CW_BFN_HIGH
  } control_t;

  logic [11:0] count_q;
  logic started_q;
  logic framing;
  logic control_slot;
  logic iq_slot;
  logic [7:0] basic_frame;
  control_t control;
  logic align_now;
  logic align_lost;
  logic iq_stage1_q;
  logic iq_stage2_q;
  control_t control_stage1_q;
  control_t control_stage2_q;
  logic number_slot;
  logic [7:0] number;
  logic [7:0] number_q;
  logic [31:0] control_word;

  // WORD COUNT
  assign word_index = hf_strobe ? '0 : count_q;
  assign framing = started_q | hf_strobe;
  assign control_slot = framing && word_index[3:0] == 4'd0;
  assign iq_slot = framing && word_index[3:0] != 4'd0;
  assign basic_frame = word_index[11:4];

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      count_q <= '0;
      started_q <= 1'b0;
    end else begin
      count_q <= word_index + 1'b1;
      started_q <= framing;
    end
  end

  // CONTROL WORDS
  always_comb begin
    control = CW_ZERO;
    if (control_slot) begin
      unique case (basic_frame)
        8'd0: control = CW_SYNC;
        8'd64: control = CW_HFN;
        8'd128: control = CW_BFN_LOW;
        8'd192: control = CW_BFN_HIGH;
        default: control = CW_ZERO;
      endcase
    end
  end

  // FRAME NUMBERS
  // The number byte is taken when its control word is chosen, so a strobe that
  // realigns the count in the two cycles before the word leaves cannot put the
  // next hyperframe's numbers into it. Number words are 1,024 words apart.
  assign number_slot = control == CW_HFN || control == CW_BFN_LOW || control == CW_BFN_HIGH;

  always_comb begin
    unique case (control)
      CW_HFN: number = hfn;
      CW_BFN_LOW: number = bfn[7:0];
      default: number = {4'd0, bfn[11:8]};
    endcase
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      number_q <= '0;
    end else if (number_slot) begin
      number_q <= number;
    end
  end

  // ALIGNMENT AND READS
  // While not aligned the framer drops words up to the latest mark and waits
  // there, so the mapper keeps running and the mark word is first at the strobe.
  // A strobe that finds an aligned framer off its mark (timing moved) ends the alignment.
  assign align_now = hf_strobe & tx_active & !aligned & buf_at_mark & !buf_empty;
  assign align_lost = hf_strobe & aligned & !buf_at_mark;
  assign buf_read = iq_slot & aligned & !buf_empty;
  assign buf_skip = tx_active & !aligned & !buf_empty & !buf_at_mark;
  assign ev_underflow = iq_slot & aligned & buf_empty;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      aligned <= 1'b0;
    end else if (!tx_active || ev_underflow || align_lost) begin
      aligned <= 1'b0;
    end else if (align_now) begin
      aligned <= 1'b1;
    end
  end

  // STAGES TO THE READ DATA
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      iq_stage1_q <= 1'b0;
      iq_stage2_q <= 1'b0;
      control_stage1_q <= CW_ZERO;
      control_stage2_q <= CW_ZERO;
    end else begin
      iq_stage1_q <= buf_read;
      iq_stage2_q <= iq_stage1_q;
      control_stage1_q <= control;
      control_stage2_q <= control_stage1_q;
    end
  end

  // WORD OUT
  always_comb begin
    unique case (control_stage2_q)
      CW_SYNC: control_word = {D16_2, D16_2, D16_2, K28_5};
      CW_HFN, CW_BFN_LOW, CW_BFN_HIGH: control_word = {24'd0, number_q};
      default: control_word = '0;
    endcase
  end

  assign word = iq_stage2_q ? buf_data : control_word;
  assign k = {3'b000, control_stage2_q == CW_SYNC};

endmodule
