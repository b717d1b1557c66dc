`timescale 1ns/1ps

module four_state_tb;
  import fde_pkg::*;
  import fde_model::*;

  // RUN SETTINGS
  localparam real RESET_AT = 100.0;
  localparam real RESET_NS = 49.0;        // minimum length of every reset
  localparam real FRAME_PULSE_AT = 1500.0;
  localparam real GIVE_UP_NS = 250000.0;
  localparam real TAIL_NS = 10000.0;      // traffic kept up after every output has been seen
  localparam int DELAY = 8;               // samples in every ring before it is read
  localparam int WANTED = 256;            // samples per direction and lane before the tail
  localparam int unsigned KEY = 32'h5EED_0F4E;

  int unsigned prng = 32'h1234_5678;
  int errors = 0;

  function automatic int unsigned random_word();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  // CLOCKS
  // Every clock runs from time 0, as the resets require, each at its own phase.
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  localparam real RX_PHASE [4] = '{1.3, 5.7, 9.1, 12.9};

  always #4 core_clk = ~core_clk;
  always #20 scan_clk = ~scan_clk;

  initial begin
    #3.3;
    forever begin
      tx_clk = 1'b1;
      #8.138;
      tx_clk = 1'b0;
      #8.138;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_rx_clock
    initial begin
      #(RX_PHASE[l]);
      forever begin
        rx_clk[l] = 1'b1;
        #8.138;
        rx_clk[l] = 1'b0;
        #8.138;
      end
    end
  end

  // CODE TABLES
  initial build_decode_table();

  // RESETS
  logic core_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic rx_rst_n [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic judging = 1'b0;
  real released_at = 0.0;

  initial begin
    #(RESET_AT);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    for (int l = 0; l < 4; l++) rx_rst_n[l] = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    for (int l = 0; l < 4; l++) rx_rst_n[l] = 1'b1;
    released_at = $realtime;
    judging = 1'b1;
  end

  // DEVICE UNDER TEST
  logic [39:0] serdes_rx [4];
  wire [39:0] serdes_tx [4];
  wire [1:0] dfe_dl_valid;
  logic dfe_dl_ready = 1'b1;
  wire [31:0] dfe_dl_iq [2];
  wire [2:0] dfe_dl_tag [2];
  logic [1:0] dfe_ul_valid = 2'b00;
  wire dfe_ul_ready;
  logic [31:0] dfe_ul_iq [2] = '{32'h0, 32'h0};
  logic [2:0] dfe_ul_tag [2] = '{3'h0, 3'h0};
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  logic frame_pulse = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 24'h0;
  wire [23:0] scan_out;

  fde_top dut (
    .core_clk       (core_clk),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .tx_clk         (tx_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rx_rst0_n      (rx_rst_n[0]),
    .rx_rst1_n      (rx_rst_n[1]),
    .rx_rst2_n      (rx_rst_n[2]),
    .rx_rst3_n      (rx_rst_n[3]),
    .tx_rst_n       (tx_rst_n),
    .serdes_rx0_data(serdes_rx[0]),
    .serdes_rx1_data(serdes_rx[1]),
    .serdes_rx2_data(serdes_rx[2]),
    .serdes_rx3_data(serdes_rx[3]),
    .serdes_tx0_data(serdes_tx[0]),
    .serdes_tx1_data(serdes_tx[1]),
    .serdes_tx2_data(serdes_tx[2]),
    .serdes_tx3_data(serdes_tx[3]),
    .dfe_dl_valid   (dfe_dl_valid),
    .dfe_dl_ready   (dfe_dl_ready),
    .dfe_dl_iq0     (dfe_dl_iq[0]),
    .dfe_dl_tag0    (dfe_dl_tag[0]),
    .dfe_dl_iq1     (dfe_dl_iq[1]),
    .dfe_dl_tag1    (dfe_dl_tag[1]),
    .dfe_ul_valid   (dfe_ul_valid),
    .dfe_ul_ready   (dfe_ul_ready),
    .dfe_ul_iq0     (dfe_ul_iq[0]),
    .dfe_ul_tag0    (dfe_ul_tag[0]),
    .dfe_ul_iq1     (dfe_ul_iq[1]),
    .dfe_ul_tag1    (dfe_ul_tag[1]),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .frame_pulse    (frame_pulse),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // UNKNOWN OUTPUTS
  // The first unknown sample of each output is kept for the summary.
  real first_x [string];
  int x_samples [string];

  function automatic void judge(input string name, input logic unknown);
    if (!judging || !unknown) return;
    if (!first_x.exists(name)) begin
      first_x[name] = $realtime;
      x_samples[name] = 0;
      $display("X %0.3f ns: %s is unknown", $realtime, name);
    end
    x_samples[name]++;
  endfunction

  always @(negedge core_clk) begin
    judge("dfe_dl_valid", $isunknown(dfe_dl_valid));
    judge("dfe_ul_ready", $isunknown(dfe_ul_ready));
    judge("reg_ack", $isunknown(reg_ack));
    judge("reg_irq", $isunknown(reg_irq));
    judge("reg_rdata", $isunknown(reg_rdata));
    judge("scan_out", $isunknown(scan_out));
    for (int lane = 0; lane < 2; lane++) begin
      if (dfe_dl_valid[lane] === 1'b1) begin
        judge($sformatf("dfe_dl_iq%0d", lane), $isunknown(dfe_dl_iq[lane]));
        judge($sformatf("dfe_dl_tag%0d", lane), $isunknown(dfe_dl_tag[lane]));
      end
    end
  end

  always @(negedge tx_clk) begin
    for (int l = 0; l < 4; l++) judge($sformatf("serdes_tx%0d_data", l), $isunknown(serdes_tx[l]));
  end

  // START STATE
  // The run means something only if the design and the delay memory really start unknown.
  initial begin
    #(RESET_AT - 1.0);
    if (!$isunknown({dfe_dl_valid, dfe_ul_ready, reg_ack, reg_irq}) ||
        !$isunknown(dut.u_dm_xbar.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0])) begin
      $display("ERROR %0.3f ns: the outputs or the delay memory are known before the reset", $realtime);
      errors++;
    end
  end

  // RECEIVE STREAMS
  // Word 0 of the first hyperframe of link l arrives about 0.4 us plus l times 0.15 us after time
  // 0, so that each link finds its second comma before the first hyperframe strobe.
  localparam int RX_OFFSET [4] = '{0, 7, 19, 33};
  int rx_word [4];
  int rx_hfn [4] = '{3, 77, 140, 149};
  int rx_bfn [4] = '{10, 2000, 4095, 512};
  int rx_frame [4] = '{0, 0, 0, 0};
  logic rx_disparity [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [39:0] rx_previous [4] = '{40'h0, 40'h0, 40'h0, 40'h0};
  logic [479:0] rx_block [4];

  initial begin
    for (int l = 0; l < 4; l++) begin
      rx_word[l] = HF_WORDS - int'((400.0 + 150.0 * l) / WORD_NS);
      serdes_rx[l] = '0;
    end
  end

  task automatic rx_step(input int l);
    logic [35:0] word;
    logic [40:0] coded;
    logic [79:0] window;
    int position = rx_word[l] % BF_WORDS;
    int basic_frame = rx_word[l] / BF_WORDS;
    if (position == 0) begin
      rx_frame[l]++;
      for (int slot = 0; slot < SLOTS; slot++)
        rx_block[l][30 * slot +: 30] = downlink_sample(l, slot, rx_frame[l], KEY);
      word = control_word(basic_frame, rx_hfn[l], rx_bfn[l]);
    end else begin
      word = {4'b0000, iq_word(rx_block[l], position)};
    end
    rx_word[l] = (rx_word[l] + 1) % HF_WORDS;
    if (rx_word[l] == 0) begin
      rx_hfn[l] = (rx_hfn[l] + 1) % FRAME_HFS;
      if (rx_hfn[l] == 0) rx_bfn[l] = (rx_bfn[l] + 1) % 4096;
    end
    coded = encode_word(word[31:0], word[35:32], rx_disparity[l]);
    rx_disparity[l] = coded[40];
    window = {coded[39:0], rx_previous[l]};
    serdes_rx[l] <= window[40 - RX_OFFSET[l] +: 40];
    rx_previous[l] = coded[39:0];
  endtask

  for (genvar l = 0; l < 4; l++) begin : g_rx_stream
    always @(negedge rx_clk[l]) rx_step(l);
  end

  // DOWNLINK PORT
  // The DFE holds ready low in about one cycle in eight, so the skid buffers fill and drain.
  int dl_samples [2] = '{0, 0};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++)
      if (judging && dfe_dl_valid[lane] === 1'b1 && dfe_dl_ready) dl_samples[lane]++;
  end

  always @(negedge core_clk) begin
    if (judging) dfe_dl_ready <= (random_word() % 8) != 0;
  end

  // HOP PATH
  int hop_samples = 0;

  always @(posedge core_clk) begin
    if (judging && dut.hop_in_valid[3] === 1'b1) hop_samples++;
  end

  // UPLINK PORT
  // Each lane offers a sample in every cycle, its tags taken in turn from the four contexts of
  // the lane's two links.
  int ul_samples [2] = '{0, 0};
  int ul_serial [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int ul_turn [2] = '{0, 0};
  logic ul_on = 1'b0;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (dfe_ul_valid[lane] && dfe_ul_ready === 1'b1) begin
        ul_samples[lane]++;
        ul_serial[dfe_ul_tag[lane]]++;
        ul_turn[lane] = (ul_turn[lane] + 1) % 4;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      automatic int tag = 4 * lane + ul_turn[lane];
      dfe_ul_valid[lane] <= ul_on;
      dfe_ul_tag[lane] <= 3'(tag);
      dfe_ul_iq[lane] <= to_dfe(uplink_sample(tag, ul_serial[tag], KEY));
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited = 0;
    @(negedge core_clk);
    reg_req <= 1'b1;
    reg_wr <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(negedge core_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= 16);
    if (reg_ack !== 1'b1) begin
      $display("ERROR %0.3f ns: no reg_ack within 16 cycles at address %h", $realtime, address);
      errors++;
    end
    result = reg_rdata;
    reg_req <= 1'b0;
    @(negedge core_clk);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  function automatic logic [15:0] link_address(input int l, input logic [11:0] offset);
    return {l[3:0], offset};
  endfunction

  task automatic set_context(input logic [11:0] base, input int l, input int c, input logic [31:0] control,
                             input int first, input int count, input int ring_base);
    reg_write(link_address(l, base + 12'(4 * c + 1)), 32'(first) | (32'(count) << 4));
    reg_write(link_address(l, base + 12'(4 * c + 2)), 32'(ring_base) | (32'(255) << 16));
    reg_write(link_address(l, base + 12'(4 * c + 3)), 32'(DELAY));
    reg_write(link_address(l, base + 12'(4 * c)), control);
  endtask

  // SCENARIO
  logic [31:0] status [4];

  function automatic logic all_running();
    for (int l = 0; l < 4; l++)
      if (status[l][3:2] !== 2'b11) return 1'b0;
    return dl_samples[0] >= WANTED && dl_samples[1] >= WANTED &&
           ul_samples[0] >= WANTED && ul_samples[1] >= WANTED && hop_samples >= WANTED;
  endfunction

  initial begin
    real give_up;
    wait (judging);
    repeat (4) @(negedge core_clk);

    // INTERRUPTS AND FRAME TIMING
    for (int l = 0; l < 4; l++) reg_write(link_address(l, LINK_IRQ_MASK), 32'h7F);
    reg_write({BLOCK_TIMING, 12'h002}, 32'h3);
    reg_write({BLOCK_DFE, 12'h001}, 32'hFFFF);
    reg_write({BLOCK_HOP, 12'h001}, 32'hF);

    // The pulse falls after word 0 of every link, so that each hyperframe mark is still in the
    // buffer when its link is armed at the strobe.
    if ($realtime < FRAME_PULSE_AT) #(FRAME_PULSE_AT - $realtime);
    @(negedge core_clk);
    frame_pulse = 1'b1;
    repeat (2) @(negedge core_clk);
    frame_pulse = 1'b0;

    // CONTEXTS
    // Two carriers each way on every link, eight slots each, rings of 256 samples. The second
    // downlink carrier of link 2 also goes through the hop switch, and feeds the second uplink
    // carrier of link 3 in place of the DFE.
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 2; c++) begin
        automatic logic [31:0] downlink = 32'h3 | (32'(2 * l + c) << 4);
        automatic logic [31:0] uplink = 32'h1 | (32'(2 * l + c) << 4);
        if (l == 2 && c == 1) downlink |= 32'h4 | (32'd3 << 8) | (32'd1 << 12);
        if (l == 3 && c == 1) uplink |= 32'h2;
        set_context(DL_CTX_BASE, l, c, downlink, 8 * c, 8, 256 * c);
        set_context(UL_CTX_BASE, l, c, uplink, 8 * c, 8, 256 * c);
      end
    end
    ul_on = 1'b1;

    // TRAFFIC
    give_up = released_at + GIVE_UP_NS;
    do begin
      repeat (250) @(negedge core_clk);
      for (int l = 0; l < 4; l++) reg_access(1'b0, link_address(l, LINK_STATUS), 32'h0, status[l]);
    end while (!all_running() && $realtime < give_up);
    if (all_running()) begin
      $display("NOTE %0.3f ns: every link released and aligned, tail of %0.0f ns follows", $realtime, TAIL_NS);
      #(TAIL_NS);
    end else begin
      $display("ERROR %0.3f ns: traffic did not reach every output before %0.0f ns", $realtime, give_up);
      errors++;
    end

    // SUMMARY
    for (int l = 0; l < 4; l++) $display("LINK %0d status %h", l, status[l]);
    $display("SAMPLES downlink lane 0 %0d, lane 1 %0d, uplink lane 0 %0d, lane 1 %0d, hop to link 3 %0d",
             dl_samples[0], dl_samples[1], ul_samples[0], ul_samples[1], hop_samples);
    foreach (first_x[name])
      $display("X SUMMARY %s first unknown at %0.3f ns, %0d samples", name, first_x[name], x_samples[name]);
    if (first_x.num() == 0 && errors == 0) begin
      $display("FOUR-STATE PASS: no output unknown from %0.3f ns to %0.3f ns", released_at, $realtime);
    end else begin
      $display("FOUR-STATE FAIL: %0d outputs unknown, %0d other errors", first_x.num(), errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
