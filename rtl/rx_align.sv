// Comma search over the last two SerDes words and the aligned receive word.
module rx_align (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic [39:0] serdes_rx_data,
  input  logic realign,             // drop the offset and search again
  output logic [39:0] word,         // aligned, symbol 0 in bits 9:0
  output logic hit,                 // the word starts with the comma just found
  output logic locked
);

  // K28.5 with bit 0 = code bit a, negative and positive running disparity
  localparam logic [9:0] COMMA_NEG = 10'b0101111100;
  localparam logic [9:0] COMMA_POS = 10'b1010000011;

  // INPUT REGISTER
  logic [39:0] data_q;
  logic [39:0] data_prev;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      data_q <= '0;
      data_prev <= '0;
    end else begin
      data_q <= serdes_rx_data;
      data_prev <= data_q;
    end
  end

  // COMMA SEARCH
  // The older word holds the earlier bits, so it sits in the low half. Offsets
  // 0 to 39 are searched, so every aligned word starts in the older word and
  // the delay from the pins to the aligned word is the same at every bit
  // offset, which the round-trip stamp's fixed offset assumes.
  logic [79:0] window;
  logic [39:0] found;
  logic found_any;
  logic [5:0] found_offset;

  assign window = {data_q, data_prev};

  always_comb begin
    for (int o = 0; o <= 39; o++) begin
      found[o] = (window[o +: 10] == COMMA_NEG) || (window[o +: 10] == COMMA_POS);
    end
  end

  always_comb begin
    found_offset = '0;
    for (int o = 39; o >= 0; o--) begin
      if (found[o]) begin
        found_offset = 6'(o);
      end
    end
  end

  assign found_any = |found;

  // ALIGNMENT
  logic [5:0] offset;
  logic [5:0] shift;
  logic take;

  assign take = !locked && found_any;
  assign shift = take ? found_offset : offset;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      locked <= 1'b0;
      offset <= '0;
      word <= '0;
      hit <= 1'b0;
    end else begin
      if (realign) begin
        locked <= 1'b0;
      end else if (take) begin
        locked <= 1'b1;
        offset <= found_offset;
      end
      word <= 40'(window >> shift);
      hit <= take;
    end
  end

endmodule
