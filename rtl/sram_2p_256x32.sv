// Two-port 256x32 SRAM: port A writes, port B reads.
module sram_2p_256x32 (
  input  logic a_clk,
  input  logic a_write,
  input  logic [7:0] a_addr,
  input  logic [31:0] a_data,
  input  logic b_clk,
  input  logic b_read,
  input  logic [7:0] b_addr,
  output logic [31:0] b_data   // valid after the edge that follows b_read
);

  logic [31:0] a_unused;

  // BIST tied off; A_DLY and B_DLY at 1 as the macro's datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_write),
    .A_WEN(a_write),
    .A_REN(1'b0),
    .A_ADDR(a_addr),
    .A_DIN(a_data),
    .A_DLY(1'b1),
    .A_DOUT(a_unused),
    .A_BM(32'hFFFF_FFFF),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(b_clk),
    .B_MEN(b_read),
    .B_WEN(1'b0),
    .B_REN(b_read),
    .B_ADDR(b_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_data),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
