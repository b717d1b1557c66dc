// Decode of the four 8b/10b symbols of an aligned receive word.
module rx_decode (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic [39:0] word,
  input  logic hit,
  output logic [31:0] data,
  output logic k0,                  // symbol 0 is a control character
  output logic code_error,
  output logic disp_error,
  output logic hit_q
);

  logic rd_q;                         // running disparity after the last word
  logic [4:0] rd;
  logic [31:0] data_next;
  logic [3:0] k_next;
  logic [3:0] code_next;
  logic [3:0] disp_next;

  assign rd[0] = rd_q;

  // SYMBOL DECODERS
  for (genvar s = 0; s < 4; s++) begin : g_symbol
    decoder_8b10b u_decoder (
      .code      (word[10*s +: 10]),
      .rd_in     (rd[s]),
      .data      (data_next[8*s +: 8]),
      .k         (k_next[s]),
      .code_error(code_next[s]),
      .disp_error(disp_next[s]),
      .rd_out    (rd[s+1])
    );
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rd_q <= 1'b0;
      data <= '0;
      k0 <= 1'b0;
      code_error <= 1'b0;
      disp_error <= 1'b0;
      hit_q <= 1'b0;
    end else begin
      rd_q <= rd[4];
      data <= data_next;
      k0 <= k_next[0];
      code_error <= |code_next;
      disp_error <= |disp_next;
      hit_q <= hit;
    end
  end

endmodule
