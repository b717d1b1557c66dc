// Transmit encoder: four 8b/10b symbols per word with running disparity, then the SerDes register.
module tx_encode (
  input  logic tx_clk,
  input  logic tx_rst_n,
  input  logic [31:0] word,
  input  logic [3:0] k,
  output logic [39:0] serdes_tx_data
);

  logic rd_q;                    // running disparity after the last word
  logic [4:0] rd;
  logic [39:0] code;

  assign rd[0] = rd_q;

  // SYMBOL CHAIN
  for (genvar i = 0; i < 4; i++) begin : g_symbol
    encoder_8b10b u_encoder (
      .data  (word[8*i+7:8*i]),
      .k     (k[i]),
      .rd_in (rd[i]),
      .code  (code[10*i+9:10*i]),
      .rd_out(rd[i+1])
    );
  end

  // OUTPUT REGISTER
  // The reset value is the all-zero word that the SerDes sees while tx_rst_n is held.
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      rd_q <= 1'b0;
      serdes_tx_data <= '0;
    end else begin
      rd_q <= rd[4];
      serdes_tx_data <= code;
    end
  end

endmodule
