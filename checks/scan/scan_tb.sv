`timescale 1ns/1ps

module scan_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 64;

  // RUN SETTINGS
  string chain_file;
  int unsigned seed = 1;
  int length [CHAINS];
  logic inverted [CHAINS];
  logic listed [CHAINS];
  int longest = 0;
  int errors = 0;

  // SHIFT MODE
  // Test mode passes scan_clk to every flop and lets the reset pins through, which stay high.
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #20 scan_clk = ~scan_clk;

  // DEVICE UNDER TEST
  // Functional inputs are held at 0 and outputs other than the chains are left open.
`ifdef TOP_LEVEL
  fde_top dut (
    .core_clk       (1'b0),
    .rx_clk0        (1'b0),
    .rx_clk1        (1'b0),
    .rx_clk2        (1'b0),
    .rx_clk3        (1'b0),
    .tx_clk         (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .rx_rst0_n      (1'b1),
    .rx_rst1_n      (1'b1),
    .rx_rst2_n      (1'b1),
    .rx_rst3_n      (1'b1),
    .tx_rst_n       (1'b1),
    .serdes_rx0_data(40'h0),
    .serdes_rx1_data(40'h0),
    .serdes_rx2_data(40'h0),
    .serdes_rx3_data(40'h0),
    .serdes_tx0_data(),
    .serdes_tx1_data(),
    .serdes_tx2_data(),
    .serdes_tx3_data(),
    .dfe_dl_valid   (),
    .dfe_dl_ready   (1'b0),
    .dfe_dl_iq0     (),
    .dfe_dl_tag0    (),
    .dfe_dl_iq1     (),
    .dfe_dl_tag1    (),
    .dfe_ul_valid   (2'b00),
    .dfe_ul_ready   (),
    .dfe_ul_iq0     (32'h0),
    .dfe_ul_tag0    (3'h0),
    .dfe_ul_iq1     (32'h0),
    .dfe_ul_tag1    (3'h0),
    .reg_req        (1'b0),
    .reg_wr         (1'b0),
    .reg_addr       (16'h0),
    .reg_wdata      (32'h0),
    .reg_ack        (),
    .reg_rdata      (),
    .reg_irq        (),
    .frame_pulse    (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // The partition has no scan_clk port, so the scan clock drives all three clock ports.
  fde_link dut (
    .core_clk    (scan_clk),
    .rx_clk      (scan_clk),
    .tx_clk      (scan_clk),
    .core_rst_n  (1'b1),
    .rx_rst_n    (1'b1),
    .tx_rst_n    (1'b1),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .serdes_rx_data(40'h0),
    .serdes_tx_data(),
    .tmg_hf      (1'b0),
    .hf_align    (1'b0),
    .tx_offset   (8'h0),
    .hop_hold    (1'b0),
    .tmg_dl_slot (1'b0),
    .tmg_tx_hf   (1'b0),
    .tmg_tx_hfn  (8'h0),
    .tmg_tx_bfn  (12'h0),
    .cfg_req     (1'b0),
    .cfg_wr      (1'b0),
    .cfg_addr    (12'h0),
    .cfg_wdata   (32'h0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .link_irq    (),
    .dl_wr_en    (),
    .dl_wr_addr  (),
    .dl_wr_data  (),
    .dl_rd_en    (),
    .dl_rd_addr  (),
    .dl_rd_dfe   (),
    .dl_rd_tag   (),
    .dl_rd_hop   (),
    .dl_rd_hop_link(),
    .dl_rd_hop_ctx(),
    .dl_rd_hop_mark(),
    .dl_rd_hop_frame(),
    .ul_wr_en    (),
    .ul_wr_addr  (),
    .ul_wr_data  (),
    .ul_rd_en    (),
    .ul_rd_addr  (),
    .ul_rd_data  (30'h0),
    .dfe_in_valid(1'b0),
    .dfe_in_tag  (3'h0),
    .dfe_in_data (30'h0),
    .dfe_in_take (),
    .dfe_in_room (),
    .hop_in_valid(1'b0),
    .hop_in_ctx  (4'h0),
    .hop_in_mark (2'h0),
    .hop_in_frame(3'h0),
    .hop_in_data (30'h0),
    .hop_in_drop ()
  );
`endif

  // CHAIN TABLE
  task automatic read_chains();
    int channel;
    int index;
    int chain_length;
    int chain_inverted;
    int chain_exit;
    string line;
    channel = $fopen(chain_file, "r");
    if (channel == 0) begin
      $display("ERROR cannot open the chain table %s", chain_file);
      errors++;
      return;
    end
    while ($fgets(line, channel)) begin
      if ($sscanf(line, "chain %d %d %d %d", index, chain_length, chain_inverted, chain_exit) != 4) continue;
      if (index < 0 || index >= CHAINS || chain_length < 1) begin
        $display("ERROR unusable line in the chain table: %s", line);
        errors++;
        continue;
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      listed[index] = 1'b1;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(channel);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("ERROR chain %0d is missing from the table", chain);
        errors++;
      end
    end
  endtask

  // PATTERNS
  // Each chain gets its own pseudo-random bit stream, so that a stream that comes out one shift
  // early or late, or on another chain, does not match.
  logic [31:0] state [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // SHIFT
  // Bit k goes in before rising edge k + 1 and is due at scan_out after rising edge k + LENGTH.
  // Until then the output still shows a flop that started unknown. Inputs change 10 ns after a
  // rising edge, well clear of both edges.
  int first_bad [CHAINS];
  int early [CHAINS];
  int matched [CHAINS];

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "chains.txt";
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      listed[chain] = 1'b0;
      state[chain] = next_state(32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ chain);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][bit_index] = state[chain][7];
      end
      first_bad[chain] = -1;
      early[chain] = 0;
      matched[chain] = 0;
    end
    read_chains();
    if (errors == 0) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
      for (int shift = 1; shift <= longest + PATTERN_BITS; shift++) begin
        @(posedge scan_clk);
        #10;
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int position = shift - length[chain];
          if (position < 0 && !$isunknown(scan_out[chain])) begin
            early[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = shift;
          end else if (position >= 0 && position < PATTERN_BITS) begin
            if (scan_out[chain] === (pattern[chain][position] ^ inverted[chain])) matched[chain]++;
            else if (first_bad[chain] < 0) first_bad[chain] = shift;
          end
          scan_in[chain] = (shift < PATTERN_BITS) ? pattern[chain][shift] : 1'b0;
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) continue;
      if (first_bad[chain] < 0 && matched[chain] == PATTERN_BITS) begin
        $display("CHAIN %2d length %5d: pattern of %0d bits out after exactly %0d shifts",
                 chain, length[chain], PATTERN_BITS, length[chain]);
      end else begin
        $display("CHAIN %2d length %5d: FAIL, %0d of %0d bits matched, %0d known bits before shift %0d, first fault at shift %0d",
                 chain, length[chain], matched[chain], PATTERN_BITS, early[chain], length[chain], first_bad[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d faults", errors);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
