// Core frame count from the 10 ms frame pulse and the common hyperframe strobe.
module frame_timing
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tx_rst_pin_n,            // raw transmit reset, for the crossing back
  input  logic frame_pulse,

  // FRAME EVENT TO TX_CLK
  output logic event_toggle,
  output logic event_align,             // held with the toggle, set when a re-armed pulse aligned the core
  output logic [11:0] event_bfn,        // held with the toggle, BFN of the frame that starts

  // ANSWER FROM TX_CLK
  input  logic tx_off_toggle,
  input  logic tx_aligned,
  input  logic tx_answer_toggle,
  input  logic tx_answer_align,         // held with the toggle, transmit timing aligned at the event
  input  logic [6:0] tx_answer_word,    // held with the toggle, transmit word count at the event

  // LINKS
  output logic tmg_hf,
  output logic tmg_align,               // with tmg_hf, the core count aligned at this strobe
  output logic [7:0] tmg_tx_offset,     // transmit timing on the core count, 1/32 basic frame, modulo 8
  output logic tmg_hop_hold,            // the offset or the core count may be moving on the hop path

  // REGISTERS
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic irq
);

  // PULSE EDGE
  logic pulse_q;
  logic pulse_prev;
  logic pulse_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_q <= 1'b0;
      pulse_prev <= 1'b0;
    end else begin
      pulse_q <= frame_pulse;
      pulse_prev <= pulse_q;
    end
  end

  assign pulse_edge = pulse_q & ~pulse_prev;

  // ALIGNMENT
  localparam logic [14:0] THIRDS_LAST = 15'(HF_THIRDS - 3);
  localparam logic [14:0] THIRDS_WRAP = 15'(HF_THIRDS);
  localparam logic [7:0] HFN_LAST = 8'(FRAME_HFS - 1);

  logic aligned;
  logic rearm;
  logic align;
  logic hf_end;
  logic frame_end;
  logic pulse_off;
  logic ctrl_write;
  logic [14:0] thirds;
  logic [14:0] thirds_step;
  logic [7:0] hfn;
  logic [11:0] bfn;
  logic [11:0] bfn_next;

  assign ctrl_write = reg_write & (reg_addr == TMG_CTRL) & reg_wdata[0];
  assign align = pulse_edge & (~aligned | rearm);
  assign hf_end = aligned & (thirds >= THIRDS_LAST);
  assign frame_end = hf_end & (hfn == HFN_LAST);
  assign pulse_off = pulse_edge & aligned & ~rearm & ~frame_end;
  assign thirds_step = thirds + 15'd3;
  assign bfn_next = bfn + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      rearm <= 1'b0;
      tmg_hf <= 1'b0;
      tmg_align <= 1'b0;
    end else begin
      aligned <= aligned | align;
      tmg_hf <= align | hf_end;
      tmg_align <= align;
      if (ctrl_write) begin
        rearm <= 1'b1;
      end else if (align) begin
        rearm <= 1'b0;
      end
    end
  end

  // CORE COUNT
  // A hyperframe is 8,333 1/3 cycles, so the count steps by three and wraps at 25,000.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thirds <= '0;
    end else if (align) begin
      thirds <= '0;
    end else if (hf_end) begin
      thirds <= thirds_step - THIRDS_WRAP;
    end else begin
      thirds <= thirds_step;
    end
  end

  // BASIC-FRAME PHASE
  // floor(thirds x 1,024 / 3,125) is the count's place in 1/32 basic frames. A step of three
  // thirds adds 3,072 to the remainder, and the wrap at 25,000 thirds takes off 8,192, which is 0
  // modulo 8 basic frames, so the phase follows the count exactly without a divider.
  localparam logic [11:0] PHASE_DIVISOR = 12'd3125;
  localparam logic [11:0] PHASE_STEP = 12'd3072;

  logic [7:0] bf_phase;
  logic [11:0] bf_rest;
  logic [12:0] bf_rest_step;

  assign bf_rest_step = {1'b0, bf_rest} + {1'b0, PHASE_STEP};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_phase <= '0;
      bf_rest <= '0;
    end else if (align) begin
      bf_phase <= '0;
      bf_rest <= '0;
    end else if (bf_rest_step >= {1'b0, PHASE_DIVISOR}) begin
      bf_phase <= bf_phase + 8'd1;
      bf_rest <= 12'(bf_rest_step - {1'b0, PHASE_DIVISOR});
    end else begin
      bf_rest <= bf_rest_step[11:0];
    end
  end

  logic count_clk;

  clk_gate u_count_gate (
    .clk    (clk),
    .enable (align | hf_end),
    .scan_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hfn <= '0;
      bfn <= '0;
    end else if (align) begin
      hfn <= '0;
      bfn <= '0;
    end else if (frame_end) begin
      hfn <= '0;
      bfn <= bfn_next;
    end else begin
      hfn <= hfn + 8'd1;
    end
  end

  // FRAME EVENT HELD DATA
  logic event_clk;

  clk_gate u_event_gate (
    .clk    (clk),
    .enable (pulse_edge),
    .scan_en(scan_en),
    .gclk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_toggle <= 1'b0;
    end else begin
      event_toggle <= ~event_toggle;
    end
  end

  // The held data has no reset. A core reset that follows a pulse closely can
  // still let transmit timing take that pulse, with the data written for it.
  always_ff @(posedge event_clk) begin
    event_align <= align & rearm;
    event_bfn <= align ? 12'd0 : bfn_next;
  end

  // CROSSING BACK FROM TX_CLK
  logic tx_run;
  logic tx_run_q;
  logic tx_live;
  logic off_sync;
  logic off_delay;
  logic off_seen;
  logic tx_aligned_sync;
  logic tx_off;

  sync_bit u_tx_run_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tx_rst_pin_n),
    .q    (tx_run)
  );

  sync_bit #(
    .TOGGLE(1'b1)
  ) u_off_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tx_off_toggle),
    .q    (off_sync)
  );

  sync_bit u_aligned_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tx_aligned),
    .q    (tx_aligned_sync)
  );

  // The toggle is compared one stage after its synchronizer. A transmit reset clears the toggle
  // and tx_run together, and the extra stage makes tx_run fall first at any resolution.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_run_q <= 1'b0;
      tx_live <= 1'b0;
      off_delay <= 1'b0;
      off_seen <= 1'b0;
    end else begin
      tx_run_q <= tx_run;
      tx_live <= tx_run & tx_run_q;
      off_delay <= off_sync;
      off_seen <= off_delay;
    end
  end

  assign tx_off = tx_run & tx_live & (off_delay != off_seen);

  // TRANSMIT OFFSET
  // Transmit timing answers every frame event with its word count there and whether it aligned.
  // The core count's phase is taken one cycle after each pulse, where a pulse on the count or an
  // aligning one reads 0. An event that aligns transmit timing puts it at the pulse's phase; one
  // that aligns the core count alone puts it the answered words (two 1/32 basic frames each)
  // behind. The links label their received basic frames on transmit timing from this offset.
  logic pulse_next;
  logic pulse_aligned;
  logic [7:0] pulse_phase;
  logic answer_sync;
  logic answer_delay;
  logic answer_seen;
  logic answer;

  sync_bit #(
    .TOGGLE(1'b1)
  ) u_answer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tx_answer_toggle),
    .q    (answer_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_next <= 1'b0;
      answer_delay <= 1'b0;
      answer_seen <= 1'b0;
    end else begin
      pulse_next <= pulse_edge;
      answer_delay <= answer_sync;
      answer_seen <= answer_delay;
    end
  end

  assign answer = tx_run & tx_live & (answer_delay != answer_seen);

  logic pulse_clk;

  clk_gate u_pulse_gate (
    .clk    (clk),
    .enable (pulse_edge | pulse_next),
    .scan_en(scan_en),
    .gclk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_aligned <= 1'b0;
      pulse_phase <= '0;
    end else if (pulse_edge) begin
      pulse_aligned <= align;
    end else begin
      pulse_phase <= bf_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmg_tx_offset <= '0;
    end else if (answer && tx_answer_align) begin
      tmg_tx_offset <= pulse_phase;
    end else if (answer && pulse_aligned) begin
      tmg_tx_offset <= pulse_phase - {tx_answer_word, 1'b0};
    end
  end

  // HOP HOLD
  // A pulse that can align either count moves the labels of the hop path or the transmit offset
  // that they are given less. Its answer comes back within about 16 cycles and the hop path takes
  // about 16 more, so until HOLD_CYCLES after the pulse a label may still carry the old offset or
  // core count. Hop-fed contexts that have not completed their count take no hop sample then.
  localparam logic [6:0] HOLD_CYCLES = 7'd64;

  logic [6:0] hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (pulse_edge & (align | ~tx_aligned_sync)) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmg_hop_hold <= 1'b0;
    end else begin
      tmg_hop_hold <= (pulse_edge & (align | ~tx_aligned_sync)) | (hold_count > 7'd1);
    end
  end

  // REGISTERS
  logic [1:0] events;
  logic [1:0] mask;
  logic events_write;
  logic mask_write;

  assign events_write = reg_write & (reg_addr == TMG_EVENTS);
  assign mask_write = reg_write & (reg_addr == TMG_IRQ_MASK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      mask <= '0;
    end else begin
      events <= (events & ~({2{events_write}} & reg_wdata[1:0])) | {tx_off, pulse_off};
      if (mask_write) begin
        mask <= reg_wdata[1:0];
      end
    end
  end

  assign irq = |(events & mask);

  always_comb begin
    case (reg_addr)
      TMG_STATUS: reg_rdata = {4'd0, bfn, 4'd0, hfn, 2'd0, tx_aligned_sync, aligned};
      TMG_EVENTS: reg_rdata = {30'd0, events};
      TMG_IRQ_MASK: reg_rdata = {30'd0, mask};
      TMG_CTRL: reg_rdata = {31'd0, rearm};
      default: reg_rdata = '0;
    endcase
  end

endmodule
