// Two register stages on a table-access bus between the access logic and a partition.
module prs_top_retime #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       valid_q;
  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;
  logic [1:0]       stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 2'b00;
    end else begin
      valid_q <= {valid_q[0], in_valid};
    end
  end

  // The data flops load only with a command or an answer.
  prs_icg u_first_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk[0])
  );

  prs_icg u_second_gate (
    .clk     (clk),
    .enable  (valid_q[0]),
    .scan_en (scan_en),
    .gclk    (stage_clk[1])
  );

  always_ff @(posedge stage_clk[0]) begin
    first_q <= in_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    second_q <= first_q;
  end

  assign out_valid = valid_q[1];
  assign out_data = second_q;

endmodule
