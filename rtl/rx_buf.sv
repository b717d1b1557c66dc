// Receive elastic and deskew buffer between rx_clk and core_clk.
module rx_buf
  import fde_pkg::*;
(
  // RECEIVE SIDE
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic core_reset_seen,       // core domain in reset, in rx_clk
  input  logic wr_valid,
  input  logic [31:0] wr_data,
  input  logic wr_mark,
  input  logic [7:0] wr_hfn,
  input  logic [11:0] wr_bfn,
  output logic ev_overflow_rx,

  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic rx_reset_seen,         // receive domain in reset, in core_clk
  input  logic in_sync,               // in core_clk
  input  logic tmg_hf,                // registered common strobe
  input  logic tmg_align,             // with tmg_hf, the core count aligned there
  input  logic [7:0] tx_offset,       // transmit timing on the core count, 1/32 basic frame
  input  logic [13:0] rx_deskew,
  output logic released,
  output logic [7:0] rx_fill,         // words written after the mark at release
  output logic [7:0] rx_hfn,
  output logic [11:0] rx_bfn,
  output logic ev_overflow_core,
  output logic word_valid,
  output logic [31:0] word,
  output logic [3:0] word_index,      // IQ word in the basic frame, 0 to 14
  output logic [HOP_FRAME_BITS-1:0] word_frame   // basic-frame label of the word on transmit timing
);

  // A mark older than this is treated as overwritten. The write side sees the
  // read pointer up to 7 words late (two synchronizers, the crossing register
  // and the read that follows the write pointer), and 248 + 7 stays below 256.
  localparam logic [8:0] MARK_AGE_MAX = 9'd248;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] code);
    logic [8:0] value;
    value[8] = code[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  logic [8:0] wgray;                  // rx_clk
  logic [8:0] rgray;                  // core_clk
  logic [8:0] rgray_rx;
  logic [8:0] wgray_sync;
  logic [8:0] wgray_core;
  logic [8:0] rptr;
  logic read;
  logic fetch;
  logic [7:0] fetch_addr;
  logic [31:0] read_data;

  // MEMORY
  logic write;
  logic [8:0] wptr;

  sram_2p_256x32 u_sram (
    .a_clk (rx_clk),
    .a_write(write),
    .a_addr(wptr[7:0]),
    .a_data(wr_data),
    .b_clk (core_clk),
    .b_read(fetch),
    .b_addr(fetch_addr),
    .b_data(read_data)
  );

  // WRITE POINTER
  logic full;
  logic mark_toggle;

  assign full = wgray == {~rgray_rx[8:7], rgray_rx[6:0]};
  assign write = wr_valid && !full && !core_reset_seen;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      wptr <= '0;
      wgray <= '0;
      mark_toggle <= 1'b0;
      ev_overflow_rx <= 1'b0;
    end else begin
      if (core_reset_seen) begin
        wptr <= '0;
        wgray <= '0;
        mark_toggle <= 1'b0;
      end else if (write) begin
        wptr <= wptr + 9'd1;
        wgray <= to_gray(wptr + 9'd1);
        mark_toggle <= mark_toggle ^ wr_mark;
      end
      ev_overflow_rx <= wr_valid && full && !core_reset_seen;
    end
  end

  // HELD MARK
  logic held_clk;
  logic [8:0] held_ptr;
  logic [7:0] held_hfn;
  logic [11:0] held_bfn;

  clk_gate u_held_gate (
    .clk    (rx_clk),
    .enable (write && wr_mark),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  // The held words have no reset. A receive reset that closely follows a mark
  // can still let the core take that mark, which must then find its own words.
  always_ff @(posedge held_clk) begin
    held_ptr <= wptr;
    held_hfn <= wr_hfn;
    held_bfn <= wr_bfn;
  end

  // SYNCHRONIZERS
  logic mark_sync;

  sync_gray #(.WIDTH(9)) u_wsync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (wgray),
    .q    (wgray_sync)
  );

  sync_gray #(.WIDTH(9)) u_rsync (
    .clk  (rx_clk),
    .rst_n(rx_rst_n),
    .d    (rgray),
    .q    (rgray_rx)
  );

  sync_bit #(
    .TOGGLE(1'b1)
  ) u_mark_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (mark_toggle),
    .q    (mark_sync)
  );

  // WRITE POINTER IN CORE
  // A receive reset clears the write pointer, and the cleared pointer can come out of its
  // synchronizer an edge before rx_reset_seen does. The core side therefore reads the pointer
  // one stage later, where rx_reset_seen already stops a read on the cleared value.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wgray_core <= '0;
    end else begin
      wgray_core <= wgray_sync;
    end
  end

  // MARK CAPTURE
  // A receive reset clears the toggle, and the cleared toggle can arrive an
  // edge before rx_reset_seen does. The edge is therefore taken one stage
  // after the synchronizer, where rx_reset_seen already masks it.
  logic mark_late;
  logic mark_prev;
  logic mark_take;
  logic mark_clk;
  logic [8:0] mark_ptr;

  assign mark_take = (mark_late ^ mark_prev) && !rx_reset_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_late <= 1'b0;
      mark_prev <= 1'b0;
    end else begin
      mark_late <= mark_sync;
      mark_prev <= mark_late;
    end
  end

  clk_gate u_mark_gate (
    .clk    (core_clk),
    .enable (mark_take),
    .scan_en(scan_en),
    .gclk   (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_ptr <= '0;
      rx_hfn <= '0;
      rx_bfn <= '0;
    end else begin
      mark_ptr <= held_ptr;
      rx_hfn <= held_hfn;
      rx_bfn <= held_bfn;
    end
  end

  // MARK AGE
  // The age is registered against the mark that is loaded in the same edge.
  logic flush;
  logic fresh;
  logic stale;
  logic [8:0] age;
  logic [8:0] wnow;
  logic readable;

  assign flush = rx_reset_seen || !in_sync;
  assign wnow = from_gray(wgray_core);
  assign readable = fresh && (age != '0) && (age <= MARK_AGE_MAX);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      age <= '0;
    end else begin
      age <= wnow - (mark_take ? held_ptr : mark_ptr);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fresh <= 1'b0;
      stale <= 1'b0;
    end else if (flush) begin
      fresh <= 1'b0;
      stale <= 1'b0;
    end else if (mark_take) begin
      fresh <= 1'b1;
      stale <= 1'b0;
    end else if (fresh && (age == MARK_AGE_MAX + 9'd1)) begin
      fresh <= 1'b0;
      stale <= 1'b1;
    end
  end

  // DESKEW COUNT
  // The count starts at a strobe that finds the link unreleased and not
  // counting, and runs to its end through any later strobe. A deskew of a
  // hyperframe or more therefore arms after one or more strobes have passed.
  logic waiting;
  logic arm;
  logic count_clk;
  logic [13:0] count;

  assign arm = waiting && (count == '0);

  clk_gate u_count_gate (
    .clk    (core_clk),
    .enable (tmg_hf || waiting),
    .scan_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
    end else if (waiting) begin
      count <= count - 14'd1;
    end else begin
      count <= rx_deskew;
    end
  end

  // FRAME LABEL AT RELEASE
  // Beside the count, basic frames of the common count are counted from the strobe that started
  // it, at 96 / 3,125 of a basic frame per core cycle. At release, after RX_DESKEW cycles, this
  // gives floor(RX_DESKEW * 96 / 3,125) modulo 8 and a remainder, values of the register alone,
  // which label the mark word. Labels of the received basic frames then follow on from it, so
  // each one names the basic frame of the common count in which that received frame is read, to
  // within one, and the same received frame gets the same label at every release with the same
  // RX_DESKEW. The phase runs on while the link is released, and a strobe at which the core
  // count aligns again moves the labels back by the phase there, so that they stay on the count.
  logic [11:0] phase;
  logic [11:0] phase_step;
  logic [11:0] phase_next;
  logic [HOP_FRAME_BITS-1:0] release_frame;
  logic [HOP_FRAME_BITS-1:0] release_frame_next;
  logic phase_wrap;
  logic phase_run;
  logic realign;

  assign phase_step = phase + 12'(BF_STEP);
  assign phase_wrap = phase_step >= 12'(BF_CYCLE_UNITS);
  assign phase_next = phase_wrap ? phase_step - 12'(BF_CYCLE_UNITS) : phase_step;
  assign release_frame_next = release_frame + HOP_FRAME_BITS'(phase_wrap);
  assign phase_run = waiting || released;
  assign realign = tmg_hf && tmg_align;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= '0;
      release_frame <= '0;
    end else if (!phase_run || realign) begin
      phase <= '0;
      release_frame <= '0;
    end else begin
      phase <= phase_next;
      release_frame <= release_frame_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
    end else if (flush) begin
      waiting <= 1'b0;
    end else if (arm) begin
      waiting <= 1'b0;
    end else if (tmg_hf && !released) begin
      waiting <= 1'b1;
    end
  end

  // RELEASE
  // The mark is taken two cycles after its word is visible, so a fresh mark is
  // readable at arming and the link never waits once armed. Arming needs the
  // link unreleased at the strobe that starts the count.
  logic release_now;

  assign release_now = arm && readable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      released <= 1'b0;
      ev_overflow_core <= 1'b0;
    end else begin
      ev_overflow_core <= !flush && arm && stale;
      if (flush) begin
        released <= 1'b0;
      end else if (release_now) begin
        released <= 1'b1;
      end
    end
  end

  // KEPT FILL
  logic fill_clk;

  clk_gate u_fill_gate (
    .clk    (core_clk),
    .enable (flush || release_now),
    .scan_en(scan_en),
    .gclk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_fill <= '0;
    end else if (flush) begin
      rx_fill <= '0;
    end else begin
      rx_fill <= 8'(wnow - mark_ptr - 9'd1);
    end
  end

  // READ POINTER
  // hold runs the kept fill ahead of the read pointer, and a word is read
  // whenever the write pointer is past hold. The fill kept is the words
  // written after the mark, so at the smallest deskew the mark word is read
  // as soon as it is seen.
  // The memory fetches the next word at every edge while the link is
  // released, so its data is ready in the cycle that the synchronized pointer
  // shows the word. The word was written at least one core cycle before.
  // While armed the memory fetches the mark instead, and the mark word is
  // read in the release cycle itself. A later first read would find the
  // words written meanwhile and read them in consecutive cycles, and that
  // burst overruns the sample FIFO of the ring port, which takes one sample
  // every second cycle.
  logic [8:0] hold;
  logic [8:0] hold_gray;
  logic [3:0] index;
  logic fetched;                      // released in the cycle before, so the fetch is of rptr
  logic [8:0] mark_next;

  assign mark_next = mark_take ? held_ptr : mark_ptr;
  assign read = released && fetched && (wgray_core != hold_gray);
  assign fetch = released || waiting || tmg_hf;
  assign fetch_addr = !released ? mark_next[7:0] : read ? rptr[7:0] + 8'd1 : rptr[7:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetched <= 1'b0;
    end else begin
      fetched <= released && !rx_reset_seen;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rptr <= '0;
      hold <= '0;
      hold_gray <= '0;
      index <= '0;
    end else if (rx_reset_seen) begin
      rptr <= '0;
      hold <= '0;
      hold_gray <= '0;
      index <= '0;
    end else if (release_now) begin
      rptr <= mark_ptr + 9'd1;
      hold <= wnow;
      hold_gray <= wgray_core;
      index <= 4'd1;
    end else if (!released) begin
      rptr <= wnow;
    end else if (read) begin
      rptr <= rptr + 9'd1;
      hold <= hold + 9'd1;
      hold_gray <= to_gray(hold + 9'd1);
      index <= (index == 4'd14) ? 4'd0 : index + 4'd1;
    end
  end

  // CROSSING POINTER
  // The read pointer jumps at release and flush, but the pointer that crosses
  // to rx_clk moves one step per cycle and never backwards. It holds after a
  // backward jump until the read pointer passes it again.
  logic [8:0] cross_ptr;
  logic [8:0] ahead;
  logic step;

  assign ahead = rptr - cross_ptr;
  assign step = (ahead != '0) && !ahead[8];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cross_ptr <= '0;
      rgray <= '0;
    end else if (rx_reset_seen) begin
      cross_ptr <= '0;
      rgray <= '0;
    end else if (step) begin
      cross_ptr <= cross_ptr + 9'd1;
      rgray <= to_gray(cross_ptr + 9'd1);
    end
  end

  // READ DATA
  logic data_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
    end else begin
      word_valid <= (read || release_now) && !rx_reset_seen;
      word_index <= release_now ? 4'd0 : index;
    end
  end

  // The label steps at the first IQ word of each received basic frame after the mark. Where the
  // core count aligns again, the phase that it would have reached in the next cycle is taken off.
  logic [HOP_FRAME_BITS-1:0] label;
  logic [11:0] label_rest;
  logic [HOP_FRAME_BITS-1:0] label_base;
  logic [11:0] rest_base;
  logic [12:0] rest_moved;
  logic [HOP_FRAME_BITS-1:0] label_moved;
  logic [HOP_FRAME_BITS-1:0] label_step;

  assign label_base = release_now ? release_frame : label;
  assign rest_base = release_now ? phase : label_rest;
  assign label_step = HOP_FRAME_BITS'(read && index == 4'd0);
  assign rest_moved = {1'b0, rest_base} - {1'b0, phase_next};
  assign label_moved = label_base - release_frame_next - HOP_FRAME_BITS'(rest_moved[12]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      label <= '0;
      label_rest <= '0;
    end else if ((released || release_now) && realign) begin
      label <= label_moved + label_step;
      label_rest <= rest_moved[12] ? 12'(rest_moved + 13'(BF_CYCLE_UNITS)) : rest_moved[11:0];
    end else begin
      label <= label_base + label_step;
      label_rest <= rest_base;
    end
  end

  // LABEL ON TRANSMIT TIMING
  // The hop path pairs labels with the mappers, which count basic frames as transmit timing sends
  // them, so the label is given less the offset of transmit timing on the core count.
  logic [16:0] rest_scaled;
  logic [16:0] offset_scaled;

  assign rest_scaled = {label_rest, 5'd0};
  assign offset_scaled = 17'(tx_offset[4:0]) * 17'(BF_CYCLE_UNITS);
  assign word_frame = label - tx_offset[7:5] - HOP_FRAME_BITS'(rest_scaled < offset_scaled);

  clk_gate u_data_gate (
    .clk    (core_clk),
    .enable (read || release_now),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
    end else begin
      word <= read_data;
    end
  end

endmodule
