// Test-mode select of the kit's cells, which synthesis keeps apart from the logic around it.
module prs_test_mux (
  input  logic test_mode,
  input  logic test_value,        // passed while test_mode is high
  input  logic value,             // passed while test_mode is low
  output logic out
);

  logic mission;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (mission)
  );

  // Held at test_mode = 0, the cell passes value alone, so that no path from
  // test_value survives the case analysis of the functional mode.
  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(test_value),
    .B1(mission),
    .B2(value),
    .Y (out)
  );

endmodule
