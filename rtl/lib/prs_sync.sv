// Two-flop synchronizer for one level signal.
module prs_sync (
  input  logic clk,
  input  logic d,                 // from another clock domain
  output logic q
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    q <= meta_q;
  end

endmodule
