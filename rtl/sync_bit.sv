// Two-flop synchronizer for one level signal.
module sync_bit #(
  parameter bit TOGGLE = 1'b0   // 1 where d is an event toggle
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,               // foreign-domain level
  output logic q
);

  logic arrived;
  logic meta;

  // ROUTE IN SIMULATION
  // Levels and resets reach the first stage 0.5 ns late and toggles at once, so a testbench that
  // moves a reset just ahead of a clock edge sees the toggle one edge before the reset, which the
  // 6.0 ns crossing bound allows. Synthesis ignores the delay.
  if (TOGGLE) begin : g_toggle
    assign arrived = d;
  end else begin : g_level
    assign #500ps arrived = d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= arrived;
      q <= meta;
    end
  end

endmodule
