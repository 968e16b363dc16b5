// Behavioural model of the test-mode select, for benches that load no kit cells.
module prs_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic value,
  output logic out
);

  assign out = test_mode ? test_value : value;

endmodule
