// Transmit hyperframe count in tx_clk, aligned to the frame event from the core.
module tx_timing
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_rst_pin_n,          // raw core reset, for the crossing in

  // FRAME EVENT FROM THE CORE
  input  logic event_toggle,
  input  logic event_align,
  input  logic [11:0] event_bfn,

  // ANSWER TO THE CORE
  output logic off_toggle,
  output logic aligned,
  output logic answer_toggle,
  output logic answer_align,            // held with the toggle
  output logic [6:0] answer_word,       // held with the toggle, word count modulo 8 basic frames

  // FRAMERS
  output logic tmg_tx_hf,
  output logic [7:0] tmg_tx_hfn,
  output logic [11:0] tmg_tx_bfn
);

  // FRAME EVENT CROSSING
  logic core_run;
  logic core_run_q;
  logic core_live;
  logic toggle_sync;
  logic toggle_delay;
  logic toggle_seen;
  logic frame_event;

  sync_bit u_core_run_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_rst_pin_n),
    .q    (core_run)
  );

  sync_bit #(
    .TOGGLE(1'b1)
  ) u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (event_toggle),
    .q    (toggle_sync)
  );

  // The toggle is compared one stage after its synchronizer. A core reset clears the toggle and
  // core_run together, and the extra stage makes core_run fall first at any resolution.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_run_q <= 1'b0;
      core_live <= 1'b0;
      toggle_delay <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      core_run_q <= core_run;
      core_live <= core_run & core_run_q;
      toggle_delay <= toggle_sync;
      toggle_seen <= toggle_delay;
    end
  end

  assign frame_event = core_run & core_live & (toggle_delay != toggle_seen);

  // ALIGNMENT AND CHECK
  localparam logic [7:0] HFN_LAST = 8'(FRAME_HFS - 1);

  logic [11:0] word;
  logic align;
  logic hf_end;
  logic frame_end;
  logic on_count;

  // The event crosses with a resolution of one word, so it is on the count within one word of
  // the frame start.
  assign on_count = ((tmg_tx_hfn == HFN_LAST) & (word[11:1] == 11'h7FF)) | ((tmg_tx_hfn == 8'd0) & (word == 12'd0));
  assign align = frame_event & (~aligned | event_align);
  assign hf_end = aligned & (word == 12'hFFF);
  assign frame_end = hf_end & (tmg_tx_hfn == HFN_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      off_toggle <= 1'b0;
      tmg_tx_hf <= 1'b0;
      word <= '0;
    end else begin
      aligned <= aligned | align;
      off_toggle <= off_toggle ^ (frame_event & ~align & ~on_count);
      tmg_tx_hf <= align | hf_end;
      word <= align ? 12'd0 : word + 12'd1;
    end
  end

  // ANSWER
  // Every frame event is answered with whether it aligned the count and with the count of the
  // word after it, modulo 8 basic frames, which an aligning event would have made 0. An event
  // within a word of a boundary of 8 basic frames is answered with 0, because its crossing places
  // it only to a word and a word more or less would move the transmit offset, and with it the
  // labels of the hop path, at one core reset and not at the next.
  logic on_grid;

  assign on_grid = (word[6:1] == 6'h3F) | (word[6:0] == 7'd0);

  logic answer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
    end else begin
      answer_toggle <= answer_toggle ^ frame_event;
    end
  end

  clk_gate u_answer_gate (
    .clk    (clk),
    .enable (frame_event),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  // The held data has no reset, like the frame event's.
  always_ff @(posedge answer_clk) begin
    answer_align <= align;
    answer_word <= on_grid ? 7'd0 : word[6:0] + 7'd1;
  end

  // HYPERFRAME NUMBERS
  logic count_clk;

  clk_gate u_count_gate (
    .clk    (clk),
    .enable (align | hf_end),
    .scan_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmg_tx_hfn <= '0;
      tmg_tx_bfn <= '0;
    end else if (align) begin
      tmg_tx_hfn <= '0;
      tmg_tx_bfn <= event_bfn;
    end else if (frame_end) begin
      tmg_tx_hfn <= '0;
      tmg_tx_bfn <= tmg_tx_bfn + 12'd1;
    end else begin
      tmg_tx_hfn <= tmg_tx_hfn + 8'd1;
    end
  end

endmodule
