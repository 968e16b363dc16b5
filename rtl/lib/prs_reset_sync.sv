// Reset synchronizer with a bypass for test mode.
module prs_reset_sync (
  input  logic clk,
  input  logic rst_n,             // asynchronous, active low
  input  logic test_mode,
  output logic rst_n_sync
);

  logic synced;

  prs_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced)
  );

  // The tester drives the reset directly in test mode, so that it does not
  // depend on the state of the synchronizer flops.
  prs_test_mux u_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n),
    .value      (synced),
    .out        (rst_n_sync)
  );

endmodule
