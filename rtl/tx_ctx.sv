// Uplink carrier context: sample FIFO and the pointers of its delay ring.
module tx_ctx
  import fde_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // SETTINGS
  input  ctx_cfg_t cfg,
  input  logic tx_run,                          // mapper aligned and at the line rate
  output logic live,                            // enabled with usable settings

  // SAMPLE INPUTS
  input  logic dfe_valid,
  input  logic [TAG_BITS-1:0] dfe_tag,
  input  logic [SAMPLE_BITS-1:0] dfe_data,
  input  logic hop_valid,
  input  logic [CTX_BITS-1:0] hop_ctx,
  input  logic [1:0] hop_mark,                  // 0 first slot of the source container, 1 source restarted
  input  logic [HOP_FRAME_BITS-1:0] hop_target, // mapper basic frame of the first read, if this sample completes the count
  input  logic hop_hold,                        // hop labels may carry an old offset or core count
  input  logic [SAMPLE_BITS-1:0] hop_data,
  output logic dfe_owned,
  output logic hop_owned,
  output logic room,

  // RING WRITE
  output logic wr_req,
  output logic [SAMPLE_BITS-1:0] wr_sample,
  output logic [RING_ADDR_BITS-1:0] wr_offset,
  output logic ring_full,
  input  logic wr_grant,

  // RING READ
  output logic started,
  output logic ring_empty,
  output logic [RING_ADDR_BITS-1:0] rd_offset,
  input  logic slot_first,                      // the owned slot is the first of the container
  input  logic [HOP_FRAME_BITS-1:0] slot_frame, // mapper basic frame of that slot, modulo 8
  input  logic rd_grant,
  input  logic rd_miss,

  // EVENTS
  output logic ev_overflow
);

  localparam int DEPTH = 8;

  logic settings_ok;
  logic run;
  logic run_q;
  logic restart;
  logic resume;
  logic drain;
  logic rebase;
  logic held;
  logic accept;
  logic gathered_q;
  logic dfe_hit;
  logic hop_hit;
  logic arrive;
  logic fifo_full;
  logic push;
  logic [SAMPLE_BITS-1:0] sample_in;
  logic [DEPTH-1:0][SAMPLE_BITS-1:0] entry;
  logic [2:0] wr_ptr;
  logic [2:0] entry_in;
  logic [2:0] rd_ptr;
  logic [3:0] count;
  logic [3:0] count_next;
  logic count_low;
  logic fifo_clk;
  logic write_ok;
  logic [9:0] fill;
  logic [9:0] fill_next;
  logic ring_clk;
  logic primed_q;                               // the ring held DELAY samples
  logic reading_q;
  logic aim;
  logic aimed_q;                                // the count is complete, the first read is set
  logic [HOP_FRAME_BITS-1:0] target_q;
  logic [9:0] taken;

  // SETTINGS CHECK
  assign settings_ok = cfg.count != 5'd0
                    && {2'b00, cfg.first} + {1'b0, cfg.count} <= 6'd16
                    && cfg.delay != '0
                    && cfg.delay <= cfg.len_m1;
  assign live = cfg.enable & settings_ok;
  assign run = live & tx_run;

  // Clearing on the falling edge of run is enough, because nothing changes
  // the FIFO or the ring state while run is low.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign restart = run_q & !run;

  // SAMPLE MATCH
  assign dfe_hit = dfe_valid && live && !cfg.to_hop && dfe_tag == cfg.tag;
  assign hop_hit = hop_valid && live && cfg.to_hop && hop_ctx == CTX_BITS'(INDEX);
  assign dfe_owned = dfe_hit;
  assign hop_owned = hop_hit;

  // HOP CONTAINERS
  // A hop-fed ring holds whole source containers, so its count starts at the first slot of one.
  // The first sample after a restart of the source starts the count afresh, as after an enable,
  // because the source's gap would otherwise shorten the delay for good. An underflow drops what
  // is left, so the count again starts at a container. A count that has not completed takes no
  // hop sample during a hold, since the label that would complete it may be stale, and starts
  // again at a container after the hold.
  assign resume = run & hop_hit & hop_mark[1];
  assign drain = rd_miss & cfg.to_hop;
  assign held = cfg.to_hop & hop_hold & !aimed_q & !reading_q;
  assign rebase = resume | drain | held;
  assign accept = (!cfg.to_hop || hop_mark[0] || (gathered_q && !drain)) && !held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gathered_q <= 1'b0;
    end else if (restart) begin
      gathered_q <= 1'b0;
    end else if (rebase) begin
      gathered_q <= push;
    end else if (push) begin
      gathered_q <= 1'b1;
    end
  end

  assign arrive = run & (dfe_hit | hop_hit) & accept;
  assign fifo_full = count == 4'd8;
  assign push = arrive & (!fifo_full | rebase);
  assign entry_in = rebase ? 3'd0 : wr_ptr;
  assign sample_in = cfg.to_hop ? hop_data : dfe_data;

  // Room looks at the count after this edge, which keeps the samples that the
  // DFE port can still send after room falls within the eight entries. The
  // late grant only picks between compares made on the registered count.
  always_comb begin
    if (push && !wr_grant) begin
      count_low = count <= 4'd3;
    end else if (!push && wr_grant) begin
      count_low = count <= 4'd5;
    end else begin
      count_low = count <= 4'd4;
    end
  end

  assign room = !live || cfg.to_hop || count_low;

  // FIFO STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [SAMPLE_BITS-1:0] value;

    clk_gate u_gate (
      .clk    (core_clk),
      .enable (push && entry_in == 3'(i)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= '0;
      end else begin
        value <= sample_in;
      end
    end

    assign entry[i] = value;
  end

  // FIFO POINTERS
  clk_gate u_fifo_gate (
    .clk    (core_clk),
    .enable (push | wr_grant | restart | rebase),
    .scan_en(scan_en),
    .gclk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else if (restart) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else if (rebase) begin
      wr_ptr <= 3'(push);
      rd_ptr <= '0;
      count <= count_next;
    end else begin
      wr_ptr <= wr_ptr + 3'(push);
      rd_ptr <= rd_ptr + 3'(wr_grant);
      count <= count_next;
    end
  end

  assign count_next = rebase ? 4'(push) : count + 4'(push) - 4'(wr_grant);

  // The request comes from the count after this edge, so the arbiter starts from a flop.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_req <= 1'b0;
    end else begin
      wr_req <= run && count_next != 4'd0;
    end
  end

  assign wr_sample = entry[rd_ptr];

  // RING POINTERS
  assign ring_full = fill > {1'b0, cfg.len_m1};
  assign ring_empty = fill == '0;
  assign write_ok = wr_grant & !ring_full;

  always_comb begin
    if (write_ok && !rd_grant) begin
      fill_next = fill + 1'b1;
    end else if (!write_ok && rd_grant) begin
      fill_next = fill - 1'b1;
    end else begin
      fill_next = fill;
    end
  end

  clk_gate u_ring_gate (
    .clk    (core_clk),
    .enable (write_ok | rd_grant | rd_miss | restart | rebase),
    .scan_en(scan_en),
    .gclk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill <= '0;
      wr_offset <= '0;
      rd_offset <= '0;
      primed_q <= 1'b0;
    end else if (restart || rebase) begin
      fill <= '0;
      wr_offset <= '0;
      rd_offset <= '0;
      primed_q <= 1'b0;
    end else begin
      fill <= fill_next;
      if (write_ok) begin
        wr_offset <= (wr_offset == cfg.len_m1) ? '0 : wr_offset + 1'b1;
      end
      if (rd_grant) begin
        rd_offset <= (rd_offset == cfg.len_m1) ? '0 : rd_offset + 1'b1;
      end
      primed_q <= (primed_q & !rd_miss) | (write_ok && fill + 1'b1 == {1'b0, cfg.delay});
    end
  end

  // HOP READ FRAME
  // Until the reads start, the FIFO and the ring hold every sample taken since the count began.
  // The sample that brings them to DELAY sets the mapper basic frame of the first read from its
  // label (link_ul), so the first read of a hop-fed context does not hang on when that sample
  // arrives.
  assign taken = rebase ? '0 : fill + 10'(count);
  assign aim = cfg.to_hop && push && (rebase || (!aimed_q && !reading_q))
            && (taken + 1'b1 == {1'b0, cfg.delay});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aimed_q <= 1'b0;
      target_q <= '0;
    end else if (restart) begin
      aimed_q <= 1'b0;
    end else if (aim) begin
      aimed_q <= 1'b1;
      target_q <= hop_target;
    end else if (rebase || rd_miss) begin
      aimed_q <= 1'b0;
    end
  end

  // READ START
  // A hop-fed context starts its reads at the first slot of its container in the basic frame
  // that its count set, so that slot k of the source container leaves in slot k.
  logic hop_go;

  assign hop_go = aimed_q && slot_first && (slot_frame == target_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading_q <= 1'b0;
    end else if (restart || rebase || rd_miss) begin
      reading_q <= 1'b0;
    end else if (hop_go) begin
      reading_q <= 1'b1;
    end
  end

  assign started = cfg.to_hop ? (reading_q || hop_go) : primed_q;

  // EVENTS
  assign ev_overflow = (arrive & !push) | (wr_grant & ring_full);

endmodule
