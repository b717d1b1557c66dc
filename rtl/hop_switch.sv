// Hop switch: forwards the pair hop registers to the uplink of the addressed link.
module hop_switch
  import fde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // HOP REGISTERS (pair 0 from links 0 and 1, pair 1 from links 2 and 3)
  input  logic [1:0] pair_valid,
  input  logic [1:0][1:0] pair_link,
  input  logic [1:0][CTX_BITS-1:0] pair_ctx,
  input  logic [1:0][1:0] pair_mark,
  input  logic [1:0][HOP_FRAME_BITS-1:0] pair_frame,
  input  logic [1:0][SAMPLE_BITS-1:0] pair_sample,

  // LINKS
  output logic [LINKS-1:0] hop_in_valid,
  output logic [LINKS-1:0][CTX_BITS-1:0] hop_in_ctx,
  output logic [LINKS-1:0][1:0] hop_in_mark,
  output logic [LINKS-1:0][HOP_FRAME_BITS-1:0] hop_in_frame,
  output logic [LINKS-1:0][SAMPLE_BITS-1:0] hop_in_data,
  input  logic [LINKS-1:0] hop_in_drop,         // refused by the link's contexts

  // REGISTERS
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic irq
);

  localparam int ENTRY_BITS = HOP_FRAME_BITS + 2 + CTX_BITS + SAMPLE_BITS;

  logic [1:0][ENTRY_BITS-1:0] arrival;
  logic [LINKS-1:0] drop;

  assign arrival[0] = {pair_frame[0], pair_mark[0], pair_ctx[0], pair_sample[0]};
  assign arrival[1] = {pair_frame[1], pair_mark[1], pair_ctx[1], pair_sample[1]};

  // LINK QUEUES
  // Each link takes one sample a cycle. The queue is served first, then pair 0, then pair 1,
  // and samples that do not go out wait in the queue.
  for (genvar n = 0; n < LINKS; n++) begin : g_link
    logic arrive0;
    logic arrive1;
    logic queued;
    logic push0;
    logic push1;
    logic push_first;
    logic push_second;
    logic out_load;
    logic out_clk;
    logic [1:0] head;
    logic [1:0] tail;
    logic [2:0] count;
    logic [ENTRY_BITS-1:0] first;
    logic [ENTRY_BITS-1:0] out_next;
    logic [3:0][ENTRY_BITS-1:0] entries;
    logic valid;
    logic [ENTRY_BITS-1:0] out_entry;

    assign arrive0 = pair_valid[0] & (pair_link[0] == 2'(n));
    assign arrive1 = pair_valid[1] & (pair_link[1] == 2'(n));
    assign queued = (count != 3'd0);
    assign tail = head + count[1:0];
    assign push0 = arrive0 & queued;
    assign push1 = arrive1 & (queued | arrive0);

    // Only a full queue that is served and gets two samples in one cycle drops one.
    assign drop[n] = push0 & push1 & (count == 3'd4);
    assign push_first = push0 | push1;
    assign push_second = push0 & push1 & ~drop[n];
    assign first = push0 ? arrival[0] : arrival[1];
    assign out_load = queued | arrive0 | arrive1;

    always_comb begin
      if (queued) begin
        out_next = entries[head];
      end else if (arrive0) begin
        out_next = arrival[0];
      end else begin
        out_next = arrival[1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        count <= '0;
        valid <= 1'b0;
      end else begin
        head <= head + {1'b0, queued};
        count <= count + {2'd0, push_first} + {2'd0, push_second} - {2'd0, queued};
        valid <= out_load;
      end
    end

    clk_gate u_out_gate (
      .clk    (clk),
      .enable (out_load),
      .scan_en(scan_en),
      .gclk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_entry <= '0;
      end else begin
        out_entry <= out_next;
      end
    end

    assign hop_in_valid[n] = valid;
    assign {hop_in_frame[n], hop_in_mark[n], hop_in_ctx[n], hop_in_data[n]} = out_entry;

    // Queue entries
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic write_first;
      logic write_second;
      logic entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      assign write_first = push_first & (tail == 2'(entry));
      assign write_second = push_second & (tail + 2'd1 == 2'(entry));

      clk_gate u_entry_gate (
        .clk    (clk),
        .enable (write_first | write_second),
        .scan_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= write_first ? first : arrival[1];
        end
      end

      assign entries[entry] = stored;
    end
  end

  // REGISTERS
  logic [LINKS-1:0] events;
  logic [LINKS-1:0] mask;
  logic events_write;
  logic mask_write;

  assign events_write = reg_write & (reg_addr == HOP_EVENTS);
  assign mask_write = reg_write & (reg_addr == HOP_IRQ_MASK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      mask <= '0;
    end else begin
      events <= (events & ~({LINKS{events_write}} & reg_wdata[LINKS-1:0])) | drop | hop_in_drop;
      if (mask_write) begin
        mask <= reg_wdata[LINKS-1:0];
      end
    end
  end

  assign irq = |(events & mask);

  always_comb begin
    case (reg_addr)
      HOP_EVENTS: reg_rdata = {28'd0, events};
      HOP_IRQ_MASK: reg_rdata = {28'd0, mask};
      default: reg_rdata = '0;
    endcase
  end

endmodule
