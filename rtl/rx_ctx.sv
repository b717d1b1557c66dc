// Downlink context: container coverage and ring pointers in the delay memory.
module rx_ctx
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  ctx_cfg_t cfg,
  input  logic released,
  input  logic advance,               // a sample of this context is written now
  output logic [SLOTS-1:0] covered,     // slots that the enabled container covers
  output logic run,
  output logic ready,                 // running since the cycle before
  output logic primed,                // the ring holds DELAY samples
  output logic [RING_ADDR_BITS-1:0] wr_addr,
  output logic [RING_ADDR_BITS-1:0] rd_addr
);

  // SETTINGS CHECK
  logic [5:0] container_end;          // first slot past the container
  logic active;

  assign container_end = {2'b00, cfg.first} + {1'b0, cfg.count};
  assign active = cfg.enable && (cfg.delay != '0) && (cfg.delay <= cfg.len_m1) && (container_end <= 6'd16);
  assign run = active && released;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      covered[s] = cfg.enable && (6'(s) >= {2'b00, cfg.first}) && (6'(s) < container_end);
    end
  end

  // RING POINTERS
  // Restart as after an enable whenever the context starts to run, so the
  // fill is counted from enable, reset and every release of the link.
  logic run_q;
  logic start;
  logic primed_q;
  logic ring_clk;
  logic [RING_ADDR_BITS-1:0] last;

  assign start = run && !run_q;
  assign ready = run && run_q;
  assign last = cfg.base + cfg.len_m1;

  // The sample written DELAY samples after sample 0 reads the base.
  assign primed = primed_q || (rd_addr == cfg.base);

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
      wr_addr <= '0;
      rd_addr <= '0;
      primed_q <= 1'b0;
    end else if (start) begin
      wr_addr <= cfg.base;
      rd_addr <= last - cfg.delay + 9'd1;
      primed_q <= 1'b0;
    end else begin
      wr_addr <= (wr_addr == last) ? cfg.base : wr_addr + 9'd1;
      rd_addr <= (rd_addr == last) ? cfg.base : rd_addr + 9'd1;
      primed_q <= primed;
    end
  end

endmodule
