// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module rst_sync (
  input  logic clk,
  input  logic rst_in_n,    // raw reset pin
  input  logic test_mode,   // shift mode: the reset follows its pin
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
