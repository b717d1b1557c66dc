// Link registers: status, events, link settings and context settings.
module link_regs
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // REGISTER SLICE, REGISTERED ON ENTRY
  input  logic req,
  input  logic wr,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic ack,
  output logic [31:0] rdata,
  output logic irq,

  // SETTINGS
  output ctx_cfg_t dl_cfg [CONTEXTS],
  output ctx_cfg_t ul_cfg [CONTEXTS],
  output logic [13:0] rx_deskew,
  output logic [7:0] tx_fill,

  // STATUS
  input  logic comma_locked,
  input  logic in_sync,
  input  logic released,
  input  logic [7:0] rx_fill,
  input  logic tx_aligned,
  input  logic [7:0] rx_hfn,
  input  logic [11:0] rx_bfn,
  input  logic [11:0] rtd,
  input  logic rtd_valid,

  // EVENTS
  input  logic ev_sync_lost,
  input  logic ev_rx_overflow,
  input  logic ev_code_error,
  input  logic ev_disp_error,
  input  logic ev_tx_underflow,
  input  logic ev_ctx_underflow,
  input  logic ev_ctx_overflow
);

  localparam int INDEX_BITS = 6;                // addr[7:2]

  logic write;
  logic link_block;
  logic dl_block;
  logic ul_block;
  logic [INDEX_BITS-1:0] index;
  logic [1:0] field;
  logic [LINK_EVENT_BITS-1:0] events_q;
  logic [LINK_EVENT_BITS-1:0] event_set;
  logic [LINK_EVENT_BITS-1:0] event_clear;
  logic [LINK_EVENT_BITS-1:0] irq_mask_q;
  logic link_clk;
  logic deskew_clk;
  logic fill_clk;
  logic [7:0] tx_fill_q;
  logic [31:0] link_word;
  logic [31:0] dl_word [4];
  logic [31:0] ul_word [4];
  logic [31:0] read_word;

  // DECODE
  assign write = req & wr;
  assign link_block = addr[11:8] == 4'h0;
  assign dl_block = addr[11:8] == DL_CTX_BASE[11:8];
  assign ul_block = addr[11:8] == UL_CTX_BASE[11:8];
  assign index = addr[7:2];
  assign field = addr[1:0];

  // EVENTS
  assign event_set[EV_SYNC_LOST] = ev_sync_lost;
  assign event_set[EV_RX_OVERFLOW] = ev_rx_overflow;
  assign event_set[EV_CODE_ERROR] = ev_code_error;
  assign event_set[EV_DISP_ERROR] = ev_disp_error;
  assign event_set[EV_TX_UNDERFLOW] = ev_tx_underflow;
  assign event_set[EV_CTX_UNDERFLOW] = ev_ctx_underflow;
  assign event_set[EV_CTX_OVERFLOW] = ev_ctx_overflow;
  assign event_clear = (write && link_block && addr[7:0] == LINK_EVENTS[7:0])
                     ? wdata[LINK_EVENT_BITS-1:0] : '0;

  // A bit that the hardware sets in the cycle of a clearing write stays set.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      events_q <= '0;
      irq <= 1'b0;
    end else begin
      events_q <= (events_q & ~event_clear) | event_set;
      irq <= (events_q & irq_mask_q) != '0;
    end
  end

  // LINK SETTINGS
  clk_gate u_mask_gate (
    .clk    (core_clk),
    .enable (write && link_block && addr[7:0] == LINK_IRQ_MASK[7:0]),
    .scan_en(scan_en),
    .gclk   (link_clk)
  );

  always_ff @(posedge link_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_mask_q <= '0;
    end else begin
      irq_mask_q <= wdata[LINK_EVENT_BITS-1:0];
    end
  end

  clk_gate u_deskew_gate (
    .clk    (core_clk),
    .enable (write && link_block && addr[7:0] == RX_DESKEW[7:0]),
    .scan_en(scan_en),
    .gclk   (deskew_clk)
  );

  always_ff @(posedge deskew_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_deskew <= '0;
    end else begin
      rx_deskew <= wdata[13:0];
    end
  end

  clk_gate u_fill_gate (
    .clk    (core_clk),
    .enable (write && link_block && addr[7:0] == TX_FILL[7:0]),
    .scan_en(scan_en),
    .gclk   (fill_clk)
  );

  // TX_FILL is held XOR its reset value, so a flop that resets to 0 gives 16.
  always_ff @(posedge fill_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_fill_q <= '0;
    end else begin
      tx_fill_q <= wdata[7:0] ^ TX_FILL_RESET;
    end
  end

  assign tx_fill = tx_fill_q ^ TX_FILL_RESET;

  // CONTEXT SETTINGS
  // While a context is enabled only its enable bit can be written.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    logic dl_hit;
    logic ul_hit;
    logic dl_enable;
    logic [10:0] dl_ctrl;                       // CTRL bits 15:12, 9:8, 6:4, 2:1
    logic [8:0] dl_pos;
    logic [17:0] dl_ring;
    logic [8:0] dl_delay;
    logic ul_enable;
    logic [3:0] ul_ctrl;                        // CTRL bits 6:4 and 1
    logic [8:0] ul_pos;
    logic [17:0] ul_ring;
    logic [8:0] ul_delay;
    logic dl_ctrl_clk;
    logic dl_pos_clk;
    logic dl_ring_clk;
    logic dl_delay_clk;
    logic ul_ctrl_clk;
    logic ul_pos_clk;
    logic ul_ring_clk;
    logic ul_delay_clk;

    assign dl_hit = write && dl_block && index == INDEX_BITS'(c);
    assign ul_hit = write && ul_block && index == INDEX_BITS'(c);

    // Enable bits
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        dl_enable <= 1'b0;
        ul_enable <= 1'b0;
      end else begin
        if (dl_hit && field == 2'd0) begin
          dl_enable <= wdata[0];
        end
        if (ul_hit && field == 2'd0) begin
          ul_enable <= wdata[0];
        end
      end
    end

    // Downlink
    clk_gate u_dl_ctrl_gate (
      .clk    (core_clk),
      .enable (dl_hit && field == 2'd0 && !dl_enable),
      .scan_en(scan_en),
      .gclk   (dl_ctrl_clk)
    );

    clk_gate u_dl_pos_gate (
      .clk    (core_clk),
      .enable (dl_hit && field == 2'd1 && !dl_enable),
      .scan_en(scan_en),
      .gclk   (dl_pos_clk)
    );

    clk_gate u_dl_ring_gate (
      .clk    (core_clk),
      .enable (dl_hit && field == 2'd2 && !dl_enable),
      .scan_en(scan_en),
      .gclk   (dl_ring_clk)
    );

    clk_gate u_dl_delay_gate (
      .clk    (core_clk),
      .enable (dl_hit && field == 2'd3 && !dl_enable),
      .scan_en(scan_en),
      .gclk   (dl_delay_clk)
    );

    always_ff @(posedge dl_ctrl_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        dl_ctrl <= '0;
      end else begin
        dl_ctrl <= {wdata[15:12], wdata[9:8], wdata[6:4], wdata[2:1]};
      end
    end

    always_ff @(posedge dl_pos_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        dl_pos <= '0;
      end else begin
        dl_pos <= wdata[8:0];
      end
    end

    always_ff @(posedge dl_ring_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        dl_ring <= '0;
      end else begin
        dl_ring <= {wdata[24:16], wdata[8:0]};
      end
    end

    always_ff @(posedge dl_delay_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        dl_delay <= '0;
      end else begin
        dl_delay <= wdata[8:0];
      end
    end

    assign dl_cfg[c] = '{
      enable:   dl_enable,
      to_dfe:   dl_ctrl[0],
      to_hop:   dl_ctrl[1],
      tag:      dl_ctrl[4:2],
      hop_link: dl_ctrl[6:5],
      hop_ctx:  dl_ctrl[10:7],
      first:    dl_pos[3:0],
      count:    dl_pos[8:4],
      base:     dl_ring[8:0],
      len_m1:   dl_ring[17:9],
      delay:    dl_delay
    };

    // Uplink
    clk_gate u_ul_ctrl_gate (
      .clk    (core_clk),
      .enable (ul_hit && field == 2'd0 && !ul_enable),
      .scan_en(scan_en),
      .gclk   (ul_ctrl_clk)
    );

    clk_gate u_ul_pos_gate (
      .clk    (core_clk),
      .enable (ul_hit && field == 2'd1 && !ul_enable),
      .scan_en(scan_en),
      .gclk   (ul_pos_clk)
    );

    clk_gate u_ul_ring_gate (
      .clk    (core_clk),
      .enable (ul_hit && field == 2'd2 && !ul_enable),
      .scan_en(scan_en),
      .gclk   (ul_ring_clk)
    );

    clk_gate u_ul_delay_gate (
      .clk    (core_clk),
      .enable (ul_hit && field == 2'd3 && !ul_enable),
      .scan_en(scan_en),
      .gclk   (ul_delay_clk)
    );

    always_ff @(posedge ul_ctrl_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ul_ctrl <= '0;
      end else begin
        ul_ctrl <= {wdata[6:4], wdata[1]};
      end
    end

    always_ff @(posedge ul_pos_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ul_pos <= '0;
      end else begin
        ul_pos <= wdata[8:0];
      end
    end

    always_ff @(posedge ul_ring_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ul_ring <= '0;
      end else begin
        ul_ring <= {wdata[24:16], wdata[8:0]};
      end
    end

    always_ff @(posedge ul_delay_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ul_delay <= '0;
      end else begin
        ul_delay <= wdata[8:0];
      end
    end

    assign ul_cfg[c] = '{
      enable:   ul_enable,
      to_dfe:   1'b0,
      to_hop:   ul_ctrl[0],
      tag:      ul_ctrl[3:1],
      hop_link: 2'd0,
      hop_ctx:  '0,
      first:    ul_pos[3:0],
      count:    ul_pos[8:4],
      base:     ul_ring[8:0],
      len_m1:   ul_ring[17:9],
      delay:    ul_delay
    };
  end

  // READ SELECT
  always_comb begin
    unique case (addr[7:0])
      LINK_STATUS[7:0]: link_word = {4'd0, rx_bfn, rx_hfn, 4'd0, tx_aligned, released, in_sync, comma_locked};
      LINK_EVENTS[7:0]: link_word = {25'd0, events_q};
      LINK_IRQ_MASK[7:0]: link_word = {25'd0, irq_mask_q};
      RX_DESKEW[7:0]: link_word = {18'd0, rx_deskew};
      TX_FILL[7:0]: link_word = {24'd0, tx_fill};
      RTD[7:0]: link_word = {rtd_valid, 19'd0, rtd};
      RX_FILL[7:0]: link_word = {24'd0, rx_fill};
      default: link_word = '0;
    endcase
  end

  // Contexts are picked one-hot first, then the field.
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      dl_word[f] = '0;
      ul_word[f] = '0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (index == INDEX_BITS'(c)) begin
        dl_word[0] |= {16'd0, dl_cfg[c].hop_ctx, 2'd0, dl_cfg[c].hop_link, 1'b0, dl_cfg[c].tag,
                       1'b0, dl_cfg[c].to_hop, dl_cfg[c].to_dfe, dl_cfg[c].enable};
        dl_word[1] |= {23'd0, dl_cfg[c].count, dl_cfg[c].first};
        dl_word[2] |= {7'd0, dl_cfg[c].len_m1, 7'd0, dl_cfg[c].base};
        dl_word[3] |= {23'd0, dl_cfg[c].delay};
        ul_word[0] |= {25'd0, ul_cfg[c].tag, 2'd0, ul_cfg[c].to_hop, ul_cfg[c].enable};
        ul_word[1] |= {23'd0, ul_cfg[c].count, ul_cfg[c].first};
        ul_word[2] |= {7'd0, ul_cfg[c].len_m1, 7'd0, ul_cfg[c].base};
        ul_word[3] |= {23'd0, ul_cfg[c].delay};
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (link_block) begin
      read_word = link_word;
    end else if (dl_block) begin
      read_word = dl_word[field];
    end else if (ul_block) begin
      read_word = ul_word[field];
    end
  end

  // ANSWER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      ack <= req;
      rdata <= (req && !wr) ? read_word : '0;
    end
  end

endmodule
