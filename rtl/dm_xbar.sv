// Delay-memory banks and the downlink pair selects.
module dm_xbar
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // DOWNLINK PORTS OF THE LINKS
  input  logic [LINKS-1:0] dl_wr_en,
  input  logic [LINKS-1:0][RING_ADDR_BITS-1:0] dl_wr_addr,
  input  logic [LINKS-1:0][SAMPLE_BITS-1:0] dl_wr_data,
  input  logic [LINKS-1:0] dl_rd_en,
  input  logic [LINKS-1:0][RING_ADDR_BITS-1:0] dl_rd_addr,
  input  logic [LINKS-1:0] dl_rd_dfe,
  input  logic [LINKS-1:0][TAG_BITS-1:0] dl_rd_tag,
  input  logic [LINKS-1:0] dl_rd_hop,
  input  logic [LINKS-1:0][1:0] dl_rd_hop_link,
  input  logic [LINKS-1:0][CTX_BITS-1:0] dl_rd_hop_ctx,
  input  logic [LINKS-1:0][1:0] dl_rd_hop_mark,
  input  logic [LINKS-1:0][HOP_FRAME_BITS-1:0] dl_rd_hop_frame,
  output logic [LINKS-1:0] tmg_dl_slot,

  // UPLINK PORTS OF THE LINKS
  input  logic [LINKS-1:0] ul_wr_en,
  input  logic [LINKS-1:0][RING_ADDR_BITS-1:0] ul_wr_addr,
  input  logic [LINKS-1:0][SAMPLE_BITS-1:0] ul_wr_data,
  input  logic [LINKS-1:0] ul_rd_en,
  input  logic [LINKS-1:0][RING_ADDR_BITS-1:0] ul_rd_addr,
  output logic [LINKS-1:0][SAMPLE_BITS-1:0] ul_rd_data,

  // PAIR REGISTERS (pair 0 reads links 0 and 1, pair 1 links 2 and 3)
  output logic [1:0] pair_dfe_valid,
  output logic [1:0][TAG_BITS-1:0] pair_tag,
  output logic [1:0] pair_hop_valid,
  output logic [1:0][1:0] pair_hop_link,
  output logic [1:0][CTX_BITS-1:0] pair_hop_ctx,
  output logic [1:0][1:0] pair_hop_mark,
  output logic [1:0][HOP_FRAME_BITS-1:0] pair_hop_frame,
  output logic [1:0][SAMPLE_BITS-1:0] pair_sample
);

  // BANKS
  // Bank 2p holds the downlink rings of link p and bank 2p+1 its uplink rings.
  logic [7:0][31:0] bank_data;

  sram_2p_512x32 u_bank0 (
    .a_clk  (clk),
    .a_write(dl_wr_en[0]),
    .a_addr (dl_wr_addr[0]),
    .a_data ({2'b00, dl_wr_data[0]}),
    .b_clk  (clk),
    .b_read (dl_rd_en[0]),
    .b_addr (dl_rd_addr[0]),
    .b_data (bank_data[0])
  );

  sram_2p_512x32 u_bank1 (
    .a_clk  (clk),
    .a_write(ul_wr_en[0]),
    .a_addr (ul_wr_addr[0]),
    .a_data ({2'b00, ul_wr_data[0]}),
    .b_clk  (clk),
    .b_read (ul_rd_en[0]),
    .b_addr (ul_rd_addr[0]),
    .b_data (bank_data[1])
  );

  sram_2p_512x32 u_bank2 (
    .a_clk  (clk),
    .a_write(dl_wr_en[1]),
    .a_addr (dl_wr_addr[1]),
    .a_data ({2'b00, dl_wr_data[1]}),
    .b_clk  (clk),
    .b_read (dl_rd_en[1]),
    .b_addr (dl_rd_addr[1]),
    .b_data (bank_data[2])
  );

  sram_2p_512x32 u_bank3 (
    .a_clk  (clk),
    .a_write(ul_wr_en[1]),
    .a_addr (ul_wr_addr[1]),
    .a_data ({2'b00, ul_wr_data[1]}),
    .b_clk  (clk),
    .b_read (ul_rd_en[1]),
    .b_addr (ul_rd_addr[1]),
    .b_data (bank_data[3])
  );

  sram_2p_512x32 u_bank4 (
    .a_clk  (clk),
    .a_write(dl_wr_en[2]),
    .a_addr (dl_wr_addr[2]),
    .a_data ({2'b00, dl_wr_data[2]}),
    .b_clk  (clk),
    .b_read (dl_rd_en[2]),
    .b_addr (dl_rd_addr[2]),
    .b_data (bank_data[4])
  );

  sram_2p_512x32 u_bank5 (
    .a_clk  (clk),
    .a_write(ul_wr_en[2]),
    .a_addr (ul_wr_addr[2]),
    .a_data ({2'b00, ul_wr_data[2]}),
    .b_clk  (clk),
    .b_read (ul_rd_en[2]),
    .b_addr (ul_rd_addr[2]),
    .b_data (bank_data[5])
  );

  sram_2p_512x32 u_bank6 (
    .a_clk  (clk),
    .a_write(dl_wr_en[3]),
    .a_addr (dl_wr_addr[3]),
    .a_data ({2'b00, dl_wr_data[3]}),
    .b_clk  (clk),
    .b_read (dl_rd_en[3]),
    .b_addr (dl_rd_addr[3]),
    .b_data (bank_data[6])
  );

  sram_2p_512x32 u_bank7 (
    .a_clk  (clk),
    .a_write(ul_wr_en[3]),
    .a_addr (ul_wr_addr[3]),
    .a_data ({2'b00, ul_wr_data[3]}),
    .b_clk  (clk),
    .b_read (ul_rd_en[3]),
    .b_addr (ul_rd_addr[3]),
    .b_data (bank_data[7])
  );

  // UPLINK RETURN
  // Read data is registered beside its bank, because B_DOUT leaves too little of the
  // cycle to reach the partition's pins.
  for (genvar p = 0; p < LINKS; p++) begin : g_uplink
    logic read_wait;
    logic return_clk;
    logic [SAMPLE_BITS-1:0] return_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_wait <= 1'b0;
      end else begin
        read_wait <= ul_rd_en[p];
      end
    end

    clk_gate u_return_gate (
      .clk    (clk),
      .enable (read_wait),
      .scan_en(scan_en),
      .gclk   (return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_n) begin
      if (!rst_n) begin
        return_q <= '0;
      end else begin
        return_q <= bank_data[2*p+1][SAMPLE_BITS-1:0];
      end
    end

    assign ul_rd_data[p] = return_q;
  end

  // READ SLOTS
  // Links 0 and 2 read in the cycles where slot_odd is low, links 1 and 3 where it is high.
  logic slot_even;
  logic slot_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_even <= 1'b0;
      slot_odd <= 1'b0;
    end else begin
      slot_even <= ~slot_even;
      slot_odd <= slot_even;
    end
  end

  assign tmg_dl_slot = {slot_odd, slot_even, slot_odd, slot_even};

  // PAIR SELECTS
  for (genvar q = 0; q < 2; q++) begin : g_pair
    localparam int EVEN = 2 * q;
    localparam int ODD = 2 * q + 1;

    logic read;
    logic read_dfe;
    logic read_hop;
    logic [TAG_BITS-1:0] read_tag;
    logic [1:0] read_hop_link;
    logic [CTX_BITS-1:0] read_hop_ctx;
    logic [1:0] read_hop_mark;
    logic [HOP_FRAME_BITS-1:0] read_hop_frame;
    logic data_odd;
    logic read_clk;
    logic pair_clk;
    logic dfe_valid;
    logic hop_valid;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] hop_link;
    logic [CTX_BITS-1:0] hop_ctx;
    logic [1:0] hop_mark;
    logic [HOP_FRAME_BITS-1:0] hop_frame;
    logic [SAMPLE_BITS-1:0] sample;
    logic [SAMPLE_BITS-1:0] selected;

    assign read = slot_odd ? dl_rd_en[ODD] : dl_rd_en[EVEN];

    // Destination of the read, one stage beside the bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_odd <= 1'b0;
        read_dfe <= 1'b0;
        read_hop <= 1'b0;
      end else begin
        data_odd <= slot_odd;
        read_dfe <= read & (slot_odd ? dl_rd_dfe[ODD] : dl_rd_dfe[EVEN]);
        read_hop <= read & (slot_odd ? dl_rd_hop[ODD] : dl_rd_hop[EVEN]);
      end
    end

    clk_gate u_read_gate (
      .clk    (clk),
      .enable (read),
      .scan_en(scan_en),
      .gclk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_tag <= '0;
        read_hop_link <= '0;
        read_hop_ctx <= '0;
        read_hop_mark <= '0;
        read_hop_frame <= '0;
      end else begin
        read_tag <= slot_odd ? dl_rd_tag[ODD] : dl_rd_tag[EVEN];
        read_hop_link <= slot_odd ? dl_rd_hop_link[ODD] : dl_rd_hop_link[EVEN];
        read_hop_ctx <= slot_odd ? dl_rd_hop_ctx[ODD] : dl_rd_hop_ctx[EVEN];
        read_hop_mark <= slot_odd ? dl_rd_hop_mark[ODD] : dl_rd_hop_mark[EVEN];
        read_hop_frame <= slot_odd ? dl_rd_hop_frame[ODD] : dl_rd_hop_frame[EVEN];
      end
    end

    // Lane and hop register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dfe_valid <= 1'b0;
        hop_valid <= 1'b0;
      end else begin
        dfe_valid <= read_dfe;
        hop_valid <= read_hop;
      end
    end

    // Only the 2:1 select may sit between B_DOUT and this register, because the bank's
    // clock-to-output leaves about 0.2 ns of the cycle.
    assign selected = data_odd ? bank_data[2*ODD][SAMPLE_BITS-1:0] : bank_data[2*EVEN][SAMPLE_BITS-1:0];

    clk_gate u_pair_gate (
      .clk    (clk),
      .enable (read_dfe | read_hop),
      .scan_en(scan_en),
      .gclk   (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
        tag <= '0;
        hop_link <= '0;
        hop_ctx <= '0;
        hop_mark <= '0;
        hop_frame <= '0;
      end else begin
        sample <= selected;
        tag <= read_tag;
        hop_link <= read_hop_link;
        hop_ctx <= read_hop_ctx;
        hop_mark <= read_hop_mark;
        hop_frame <= read_hop_frame;
      end
    end

    assign pair_dfe_valid[q] = dfe_valid;
    assign pair_hop_valid[q] = hop_valid;
    assign pair_tag[q] = tag;
    assign pair_hop_link[q] = hop_link;
    assign pair_hop_ctx[q] = hop_ctx;
    assign pair_hop_mark[q] = hop_mark;
    assign pair_hop_frame[q] = hop_frame;
    assign pair_sample[q] = sample;
  end

endmodule
