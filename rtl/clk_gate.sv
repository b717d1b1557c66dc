// Clock gate on the kit's latch-based gating cell.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,     // forces the clock on during shift
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (scan_en),
    .GCLK(gclk)
  );

endmodule
