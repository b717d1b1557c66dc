// Downlink context with its container position and ring pointers in the delay memory.
module rx_ctx
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  ctx_cfg_t cfg,
  input  logic released,
  input  logic word_valid,              // an IQ word is at the demapper
  input  logic [3:0] slot,              // slot that ends in the IQ word at the demapper
  input  logic advance,                 // a sample of this context is written now
  output logic claim,                   // the enabled container covers that slot
  output logic claim_last,              // and slot 15
  output logic run,
  output logic take,                    // running, from the first slot of the container on
  output logic ready,                   // running since the cycle before
  output logic primed,                  // the ring holds DELAY samples
  output logic [RING_ADDR_BITS-1:0] wr_offset,   // from the ring base
  output logic [RING_ADDR_BITS-1:0] rd_offset,
  output logic read_first,              // the next read returns the first slot of a container
  output logic read_restart             // the next read is the first since the context started
);

  // SETTINGS CHECK
  logic [5:0] container_end;            // first slot past the container
  logic active;

  assign container_end = {2'b00, cfg.first} + {1'b0, cfg.count};
  assign active = cfg.enable && (cfg.delay != '0) && (cfg.delay <= cfg.len_m1) && (container_end <= 6'd16);
  assign run = active && released;

  // CONTAINER
  assign claim = cfg.enable && (slot >= cfg.first) && ({2'b00, slot} < container_end);
  assign claim_last = cfg.enable && (container_end >= 6'd16);

  // CONTAINER START
  // Samples are written from the first slot of the container on, so that the ring holds whole
  // containers and every read knows its slot. Slot 15 is cut from IQ word 14.
  logic [3:0] first_word;
  logic at_first;
  logic gathered_q;

  assign first_word = (cfg.first == 4'd15) ? 4'd14 : cfg.first;
  assign at_first = word_valid && (slot == first_word);
  assign take = run && (gathered_q || at_first);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gathered_q <= 1'b0;
    end else if (!run) begin
      gathered_q <= 1'b0;
    end else if (at_first) begin
      gathered_q <= 1'b1;
    end
  end

  // RING POINTERS
  // Restart as after an enable whenever the context starts to run, so the
  // fill is counted from enable, reset and every release of the link. The
  // read offset stays at 0 until DELAY samples are written.
  logic run_q;
  logic start;
  logic primed_q;
  logic ring_clk;
  logic [4:0] read_slot;                // slot of the container that the next read returns

  assign start = run && !run_q;
  assign ready = run && run_q;
  assign primed = primed_q || (wr_offset == cfg.delay);
  assign read_first = read_slot == 5'd0;
  assign read_restart = !primed_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  clk_gate u_ring_gate (
    .clk    (core_clk),
    .enable (start || advance),
    .scan_en(scan_en),
    .gclk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_offset <= '0;
      rd_offset <= '0;
      primed_q <= 1'b0;
      read_slot <= '0;
    end else if (start) begin
      wr_offset <= '0;
      rd_offset <= '0;
      primed_q <= 1'b0;
      read_slot <= '0;
    end else begin
      wr_offset <= (wr_offset == cfg.len_m1) ? '0 : wr_offset + 9'd1;
      if (primed) begin
        rd_offset <= (rd_offset == cfg.len_m1) ? '0 : rd_offset + 9'd1;
        read_slot <= (read_slot == cfg.count - 5'd1) ? '0 : read_slot + 5'd1;
      end
      primed_q <= primed;
    end
  end

endmodule
