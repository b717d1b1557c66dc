// Transmit buffer: IQ words written in core_clk and read in tx_clk.
module tx_buf
  import fde_pkg::*;
(
  input  logic core_clk,
  input  logic tx_clk,
  input  logic core_rst_n,                      // synchronized, own domain
  input  logic tx_rst_n,                        // synchronized, own domain
  input  logic core_rst_raw_n,                  // raw pin, for the transmit-side clear
  input  logic scan_en,

  // CORE SIDE
  output logic core_active,                     // core half released
  input  logic wr_en,
  input  logic [31:0] wr_data,
  input  logic mark_load,
  input  logic [BUF_ADDR_BITS:0] mark_addr,
  output logic [BUF_ADDR_BITS:0] rptr,

  // TRANSMIT SIDE
  output logic tx_active,                       // transmit half released
  input  logic read,
  input  logic skip,
  output logic empty,
  output logic at_mark,                         // read pointer on the latest mark, not yet read
  output logic [31:0] rd_data
);

  localparam int PTR_BITS = BUF_ADDR_BITS + 1;

  logic tx_up;
  logic a_write_q;
  logic [31:0] a_data_q;
  logic a_data_clk;
  logic [PTR_BITS-1:0] wptr_bin;
  logic [PTR_BITS-1:0] wptr_next;
  logic [PTR_BITS-1:0] wptr_gray;
  logic [PTR_BITS-1:0] rptr_gray_sync;
  logic [PTR_BITS-1:0] mark_held_q;
  logic mark_clk;
  logic mark_toggle_q;
  logic core_up;
  logic [PTR_BITS-1:0] rptr_bin;
  logic [PTR_BITS-1:0] rptr_next;
  logic [PTR_BITS-1:0] rptr_gray;
  logic [PTR_BITS-1:0] wptr_gray_sync;
  logic advance;
  logic read_q;
  logic rd_data_clk;
  logic [31:0] b_data;
  logic mark_toggle_sync;
  logic mark_toggle_late;
  logic mark_toggle_prev;
  logic tx_live;
  logic mark_event;
  logic [PTR_BITS-1:0] mark_q;
  logic mark_capture_clk;
  logic pending_q;

  // HALF RELEASE
  // The transmit half runs once the core pin is out of reset, and the core half
  // waits until it sees the transmit half running. Either reset clears both,
  // and the pointers drop to zero only while the other side is cleared.
  sync_bit u_core_up (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (core_rst_raw_n),
    .q    (core_up)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_active <= 1'b0;
    end else begin
      tx_active <= core_up;
    end
  end

  sync_bit u_tx_up (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (tx_active),
    .q    (tx_up)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= tx_up;
    end
  end

  // CORE WRITE
  assign wptr_next = wptr_bin + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_write_q <= 1'b0;
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else if (!core_active) begin
      a_write_q <= 1'b0;
      wptr_bin <= '0;
      wptr_gray <= '0;
    end else begin
      a_write_q <= wr_en;
      if (a_write_q) begin
        wptr_bin <= wptr_next;
        wptr_gray <= wptr_next ^ (wptr_next >> 1);
      end
    end
  end

  clk_gate u_a_data_gate (
    .clk    (core_clk),
    .enable (wr_en),
    .scan_en(scan_en),
    .gclk   (a_data_clk)
  );

  always_ff @(posedge a_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_data_q <= '0;
    end else begin
      a_data_q <= wr_data;
    end
  end

  // CORE MARK
  // The held mark stays still from its toggle until the next one, a hyperframe later.
  clk_gate u_mark_gate (
    .clk    (core_clk),
    .enable (mark_load & core_active),
    .scan_en(scan_en),
    .gclk   (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mark_toggle_q <= 1'b0;
    end else begin
      mark_toggle_q <= !mark_toggle_q;
    end
  end

  // The held mark has no reset. A core reset that follows a mark closely can
  // still let the transmit side take that mark, which must then find its address.
  always_ff @(posedge mark_clk) begin
    mark_held_q <= mark_addr;
  end

  // READ POINTER IN CORE
  sync_gray #(
    .WIDTH(PTR_BITS)
  ) u_rptr_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (rptr_gray),
    .q    (rptr_gray_sync)
  );

  always_comb begin
    rptr[PTR_BITS-1] = rptr_gray_sync[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      rptr[i] = rptr[i+1] ^ rptr_gray_sync[i];
    end
  end

  // MEMORY
  sram_2p_256x32 u_sram (
    .a_clk  (core_clk),
    .a_write(a_write_q),
    .a_addr (wptr_bin[BUF_ADDR_BITS-1:0]),
    .a_data (a_data_q),
    .b_clk  (tx_clk),
    .b_read (read),
    .b_addr (rptr_bin[BUF_ADDR_BITS-1:0]),
    .b_data (b_data)
  );

  // TRANSMIT READ
  sync_gray #(
    .WIDTH(PTR_BITS)
  ) u_wptr_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (wptr_gray),
    .q    (wptr_gray_sync)
  );

  assign empty = rptr_gray == wptr_gray_sync;
  assign advance = read | skip;
  assign rptr_next = rptr_bin + 1'b1;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
      read_q <= 1'b0;
    end else if (!tx_active) begin
      rptr_bin <= '0;
      rptr_gray <= '0;
      read_q <= 1'b0;
    end else begin
      read_q <= read;
      if (advance) begin
        rptr_bin <= rptr_next;
        rptr_gray <= rptr_next ^ (rptr_next >> 1);
      end
    end
  end

  // Read data goes straight into this register, because B_DOUT settles late in the cycle.
  clk_gate u_rd_data_gate (
    .clk    (tx_clk),
    .enable (read_q),
    .scan_en(scan_en),
    .gclk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= b_data;
    end
  end

  // TRANSMIT MARK
  // A core reset clears the toggle, and the cleared toggle can arrive an edge
  // before the reset. The edge is therefore compared one stage after the
  // synchronizer, where core_up already masks it. tx_live, one stage after
  // tx_active, keeps the settling after a transmit reset from being a mark.
  sync_bit #(
    .TOGGLE(1'b1)
  ) u_mark_sync (
    .clk  (tx_clk),
    .rst_n(tx_rst_n),
    .d    (mark_toggle_q),
    .q    (mark_toggle_sync)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      mark_toggle_late <= 1'b0;
      mark_toggle_prev <= 1'b0;
      tx_live <= 1'b0;
    end else begin
      mark_toggle_late <= mark_toggle_sync;
      mark_toggle_prev <= mark_toggle_late;
      tx_live <= tx_active;
    end
  end

  assign mark_event = core_up & tx_live & (mark_toggle_late ^ mark_toggle_prev);

  clk_gate u_mark_capture_gate (
    .clk    (tx_clk),
    .enable (mark_event),
    .scan_en(scan_en),
    .gclk   (mark_capture_clk)
  );

  always_ff @(posedge mark_capture_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      mark_q <= '0;
    end else begin
      mark_q <= mark_held_q;
    end
  end

  assign at_mark = pending_q && rptr_bin == mark_q;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      pending_q <= 1'b0;
    end else if (!tx_active) begin
      pending_q <= 1'b0;
    end else if (mark_event) begin
      pending_q <= 1'b1;
    end else if (advance && at_mark) begin
      pending_q <= 1'b0;
    end
  end

endmodule
