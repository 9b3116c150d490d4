// Reset synchronizer

module hfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic rst_n_synced;

  // Synchronize the pin
  hfu_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // In test mode the pin drives the reset directly, bypassing the two
  // synchronizer flops, so the tester controls reset in capture cycles.
  // During shift the scan enable already selects scan data on every flop.
  assign reset = test_mode ? ~rst_n : ~rst_n_synced;

endmodule
