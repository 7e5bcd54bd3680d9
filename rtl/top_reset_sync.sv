// Reset synchronizer with the test-mode bypass
module top_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized_reset_n;

  synchronizer #(
    .WIDTH (1)
  ) u_synchronizer (
    .clk (clk),
    .d   (raw_reset_n),
    .q   (synchronized_reset_n)
  );

  // ATPG drives the reset straight from the port in test mode
  assign reset_n = test_mode ? raw_reset_n : synchronized_reset_n;

endmodule
