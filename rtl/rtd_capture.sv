// Round-trip delay: receive hyperframe starts stamped on the transmit word count.
module rtd_capture
  import fde_pkg::*;
#(
  parameter int RX_LATENCY = 4                  // rx_clk cycles from the SerDes pins to rx_hf_start
) (
  input  logic rx_clk,
  input  logic tx_clk,
  input  logic core_clk,
  input  logic rx_rst_n,                        // synchronized, own domain
  input  logic tx_rst_n,                        // synchronized, own domain
  input  logic core_rst_n,                      // synchronized, own domain
  input  logic rx_rst_raw_n,                    // raw pin, arms the transmit-side detector
  input  logic scan_en,

  // EVENTS
  input  logic rx_hf_start,
  input  logic tx_hf_start,
  input  logic [11:0] tx_word_index,            // 0 at the transmit hyperframe start
  input  logic tx_run,                          // core: transmit side up

  // RESULT
  output logic [11:0] rtd,
  output logic rtd_valid
);

  // Three stages from the framer's word count to the pins, and three for the
  // synchronizer and edge register. The residue of the crossing is below one word.
  localparam int TX_LATENCY = 3;
  localparam int CROSSING = 3;
  localparam logic [11:0] OFFSET = 12'(RX_LATENCY + CROSSING + TX_LATENCY);

  logic rx_toggle_q;
  logic rx_up;
  logic rx_toggle_sync;
  logic rx_toggle_late;
  logic rx_toggle_prev;
  logic rx_event;
  logic tx_seen_q;
  logic [11:0] stamp_q;
  logic stamp_clk;
  logic stamp_toggle_q;
  logic tx_up;
  logic stamp_toggle_sync;
  logic stamp_toggle_late;
  logic stamp_toggle_prev;
  logic stamp_event;
  logic rtd_clk;

  // RECEIVE EVENT
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_toggle_q <= 1'b0;
    end else if (rx_hf_start) begin
      rx_toggle_q <= !rx_toggle_q;
    end
  end

  // TRANSMIT STAMP
  sync_bit u_rx_up (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (rx_rst_raw_n),
    .q    (rx_up)
  );

  sync_bit #(
    .TOGGLE(1'b1)
  ) u_rx_toggle_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (rx_toggle_q),
    .q    (rx_toggle_sync)
  );

  // A receive reset clears the toggle and falls through u_rx_up in the same
  // cycles, so the edge is taken one stage late and masked by rx_up itself.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rx_toggle_late <= 1'b0;
      rx_toggle_prev <= 1'b0;
      tx_seen_q <= 1'b0;
    end else begin
      rx_toggle_late <= rx_toggle_sync;
      rx_toggle_prev <= rx_toggle_late;
      tx_seen_q <= tx_seen_q | tx_hf_start;
    end
  end

  assign rx_event = rx_up & tx_seen_q & (rx_toggle_late ^ rx_toggle_prev);

  // The word count restarts at every transmit hyperframe start, so the latest
  // transmit stamp is always 0 and the receive stamp is the delay.
  clk_gate u_stamp_gate (
    .clk    (tx_clk),
    .enable (rx_event),
    .scan_en(scan_en),
    .gclk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      stamp_toggle_q <= 1'b0;
    end else begin
      stamp_toggle_q <= !stamp_toggle_q;
    end
  end

  // The stamp has no reset. A transmit reset that follows a stamp closely can
  // still let the core take it, and the core must then load the stamp itself.
  always_ff @(posedge stamp_clk) begin
    stamp_q <= tx_word_index - OFFSET;
  end

  // CORE COPY
  // A transmit reset clears the toggle, and the cleared toggle can arrive an
  // edge before the reset. The edge is compared one stage after the
  // synchronizer, where tx_up, the transmit reset in two stages, masks it.
  // tx_run covers the release of the core side.
  sync_bit u_tx_up (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (tx_rst_n),
    .q    (tx_up)
  );

  sync_bit #(
    .TOGGLE(1'b1)
  ) u_stamp_toggle_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (stamp_toggle_q),
    .q    (stamp_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp_toggle_late <= 1'b0;
      stamp_toggle_prev <= 1'b0;
    end else begin
      stamp_toggle_late <= stamp_toggle_sync;
      stamp_toggle_prev <= stamp_toggle_late;
    end
  end

  assign stamp_event = tx_run & tx_up & (stamp_toggle_late ^ stamp_toggle_prev);

  clk_gate u_rtd_gate (
    .clk    (core_clk),
    .enable (stamp_event),
    .scan_en(scan_en),
    .gclk   (rtd_clk)
  );

  always_ff @(posedge rtd_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rtd <= '0;
    end else begin
      rtd <= stamp_q;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rtd_valid <= 1'b0;
    end else begin
      rtd_valid <= tx_run & (rtd_valid | stamp_event);
    end
  end

endmodule
