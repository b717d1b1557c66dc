// DFE sample port: downlink lanes with skid buffers, uplink lanes to the links.
module dfe_port
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // DOWNLINK FROM THE PAIR REGISTERS
  input  logic [1:0] lane_valid,
  input  logic [1:0][TAG_BITS-1:0] lane_tag,
  input  logic [1:0][SAMPLE_BITS-1:0] lane_sample,

  // DOWNLINK PINS
  output logic [1:0] dfe_dl_valid,
  input  logic dfe_dl_ready,
  output logic [31:0] dfe_dl_iq0,
  output logic [TAG_BITS-1:0] dfe_dl_tag0,
  output logic [31:0] dfe_dl_iq1,
  output logic [TAG_BITS-1:0] dfe_dl_tag1,

  // UPLINK PINS
  input  logic [1:0] dfe_ul_valid,
  output logic dfe_ul_ready,
  input  logic [31:0] dfe_ul_iq0,
  input  logic [TAG_BITS-1:0] dfe_ul_tag0,
  input  logic [31:0] dfe_ul_iq1,
  input  logic [TAG_BITS-1:0] dfe_ul_tag1,

  // UPLINK TO THE LINKS (lane 0 feeds links 0 and 1, lane 1 links 2 and 3)
  output logic [1:0] ul_valid,
  output logic [1:0][TAG_BITS-1:0] ul_tag,
  output logic [1:0][SAMPLE_BITS-1:0] ul_sample,
  input  logic [LINKS-1:0] dfe_in_take,
  input  logic [LINKS-1:0] dfe_in_room,

  // REGISTERS
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic irq
);

  localparam int TAGS = 1 << TAG_BITS;

  // DOWNLINK LANES
  logic [1:0] out_valid;
  logic [1:0][TAG_BITS-1:0] out_tag;
  logic [1:0][SAMPLE_BITS-1:0] out_sample;
  logic [1:0] drop;
  logic [1:0] drop_q;
  logic [1:0][TAG_BITS-1:0] drop_tag_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_downlink
    logic valid;
    logic [TAG_BITS-1:0] tag;
    logic [SAMPLE_BITS-1:0] sample;
    logic [1:0] skid_count;
    logic skid_head;
    logic skid_tail;
    logic [1:0][TAG_BITS-1:0] skid_tag;
    logic [1:0][SAMPLE_BITS-1:0] skid_sample;
    logic skid_empty;
    logic skid_full;
    logic load;
    logic pop;
    logic push;
    logic out_load;
    logic out_clk;
    logic dropped;
    logic [TAG_BITS-1:0] dropped_tag;

    assign skid_empty = (skid_count == 2'd0);
    assign skid_full = (skid_count == 2'd2);
    assign skid_tail = skid_head ^ skid_count[0];
    assign load = ~valid | dfe_dl_ready;
    assign pop = load & ~skid_empty;
    assign push = lane_valid[lane] & (load ? ~skid_empty : ~skid_full);
    assign drop[lane] = lane_valid[lane] & ~load & skid_full;
    assign out_load = load & (~skid_empty | lane_valid[lane]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        skid_count <= '0;
        skid_head <= 1'b0;
        dropped <= 1'b0;
        dropped_tag <= '0;
      end else begin
        if (load) begin
          valid <= ~skid_empty | lane_valid[lane];
        end
        skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
        skid_head <= skid_head ^ pop;
        dropped <= drop[lane];
        dropped_tag <= lane_tag[lane];
      end
    end

    // Output register, fed straight from the pair register while the skid buffer is empty
    clk_gate u_out_gate (
      .clk    (clk),
      .enable (out_load),
      .scan_en(scan_en),
      .gclk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        sample <= '0;
      end else if (skid_empty) begin
        tag <= lane_tag[lane];
        sample <= lane_sample[lane];
      end else begin
        tag <= skid_tag[skid_head];
        sample <= skid_sample[skid_head];
      end
    end

    assign out_valid[lane] = valid;
    assign out_tag[lane] = tag;
    assign out_sample[lane] = sample;
    assign drop_q[lane] = dropped;
    assign drop_tag_q[lane] = dropped_tag;

    // Skid entries
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;
      logic [TAG_BITS-1:0] entry_tag;
      logic [SAMPLE_BITS-1:0] entry_sample;

      clk_gate u_entry_gate (
        .clk    (clk),
        .enable (push & (skid_tail == 1'(entry))),
        .scan_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_tag <= '0;
          entry_sample <= '0;
        end else begin
          entry_tag <= lane_tag[lane];
          entry_sample <= lane_sample[lane];
        end
      end

      assign skid_tag[entry] = entry_tag;
      assign skid_sample[entry] = entry_sample;
    end
  end

  // I and Q are sign-extended from 15 to 16 bits
  assign dfe_dl_valid = out_valid;
  assign dfe_dl_iq0 = {out_sample[0][29], out_sample[0][29:15], out_sample[0][14], out_sample[0][14:0]};
  assign dfe_dl_iq1 = {out_sample[1][29], out_sample[1][29:15], out_sample[1][14], out_sample[1][14:0]};
  assign dfe_dl_tag0 = out_tag[0];
  assign dfe_dl_tag1 = out_tag[1];

  // UPLINK LANES
  logic [1:0] ul_take;
  logic [1:0][31:0] ul_iq;
  logic [1:0][TAG_BITS-1:0] ul_pin_tag;

  assign ul_take = dfe_ul_valid & {2{dfe_ul_ready}};
  assign ul_iq = {dfe_ul_iq1, dfe_ul_iq0};
  assign ul_pin_tag = {dfe_ul_tag1, dfe_ul_tag0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_ul_ready <= 1'b0;
      ul_valid <= '0;
    end else begin
      dfe_ul_ready <= &dfe_in_room;
      ul_valid <= ul_take;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_uplink
    logic lane_clk;
    logic [TAG_BITS-1:0] tag;
    logic [SAMPLE_BITS-1:0] sample;

    clk_gate u_lane_gate (
      .clk    (clk),
      .enable (ul_take[lane]),
      .scan_en(scan_en),
      .gclk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        sample <= '0;
      end else begin
        tag <= ul_pin_tag[lane];
        sample <= {ul_iq[lane][30:16], ul_iq[lane][14:0]};
      end
    end

    assign ul_tag[lane] = tag;
    assign ul_sample[lane] = sample;
  end

  // UNOWNED TAGS
  // A link answers with dfe_in_take two cycles after the sample leaves the lane register.
  logic [1:0] check_valid_d1;
  logic [1:0] check_valid_d2;
  logic [1:0][TAG_BITS-1:0] check_tag_d1;
  logic [1:0][TAG_BITS-1:0] check_tag_d2;
  logic [1:0] unowned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_d1 <= '0;
      check_valid_d2 <= '0;
      check_tag_d1 <= '0;
      check_tag_d2 <= '0;
    end else begin
      check_valid_d1 <= ul_valid;
      check_valid_d2 <= check_valid_d1;
      check_tag_d1 <= ul_tag;
      check_tag_d2 <= check_tag_d1;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assign unowned[lane] = check_valid_d2[lane] & ~dfe_in_take[2*lane] & ~dfe_in_take[2*lane+1];
  end

  // DROP COUNTERS
  logic [TAGS-1:0] drop_hit;
  logic [TAGS-1:0] unowned_hit;
  logic [TAGS-1:0][15:0] drop_count;
  logic counts_read;

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic count_clear;
    logic count_clk;
    logic [15:0] count;

    assign drop_hit[t] = (drop_q[0] & (drop_tag_q[0] == TAG_BITS'(t))) | (drop_q[1] & (drop_tag_q[1] == TAG_BITS'(t)));
    assign unowned_hit[t] = (unowned[0] & (check_tag_d2[0] == TAG_BITS'(t))) | (unowned[1] & (check_tag_d2[1] == TAG_BITS'(t)));
    assign count_clear = reg_write & (reg_addr == DROP_COUNT_BASE + 12'(t));

    clk_gate u_count_gate (
      .clk    (clk),
      .enable (drop_hit[t] | count_clear),
      .scan_en(scan_en),
      .gclk   (count_clk)
    );

    // A drop in the cycle of a clearing write leaves the count at 1
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (count_clear) begin
        count <= {15'd0, drop_hit[t]};
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign drop_count[t] = count;
  end

  // REGISTERS
  logic [15:0] events;
  logic [15:0] mask;
  logic events_write;
  logic mask_write;
  logic mask_clk;

  assign events_write = reg_write & (reg_addr == DFE_EVENTS);
  assign mask_write = reg_write & (reg_addr == DFE_IRQ_MASK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~({16{events_write}} & reg_wdata[15:0])) | {unowned_hit, drop_hit};
    end
  end

  clk_gate u_mask_gate (
    .clk    (clk),
    .enable (mask_write),
    .scan_en(scan_en),
    .gclk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= reg_wdata[15:0];
    end
  end

  assign irq = |(events & mask);
  assign counts_read = (reg_addr[11:3] == DROP_COUNT_BASE[11:3]);

  always_comb begin
    if (counts_read) begin
      reg_rdata = {16'd0, drop_count[reg_addr[2:0]]};
    end else if (reg_addr == DFE_EVENTS) begin
      reg_rdata = {16'd0, events};
    end else if (reg_addr == DFE_IRQ_MASK) begin
      reg_rdata = {16'd0, mask};
    end else begin
      reg_rdata = '0;
    end
  end

endmodule
