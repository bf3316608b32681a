// Reset synchronizer with an active-high output
module nbldpc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic synchronized_n;

  // Both edges of the reset are taken on clk, so a reset never changes a
  // flop between clock edges. The stages themselves have no reset.
  nbldpc_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .reset(1'b0),
    .d(reset_pin_n),
    .q(synchronized_n)
  );

  // Scan drives the reset straight from the pin
  assign reset = test_mode ? !reset_pin_n : !synchronized_n;

endmodule
