// Round-robin arbiter over the four lane buffers of the merge.
module prs_merge_arbiter (
  input  logic            clk,
  input  logic            reset,
  input  logic            allow,                       // parse enable and a downstream credit
  input  logic [3:0]      request,                     // lanes with a vector not yet granted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][2:0] backlog,                     // registered link backlog, read only by the arbiter ECO
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]      pick,                        // grant made this cycle
  output logic [3:0]      grant                        // registered grant
);

  logic [1:0] last_q;                                  // lane granted last

  // PICK
  // The search runs from the lane after the last grant, and a nearer lane
  // overwrites a farther one.
  always_comb begin
    pick = 4'd0;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last_q + 2'(step))]) begin
        pick = 4'd1 << 2'(last_q + 2'(step));
      end
    end
    if (!allow) begin
      pick = 4'd0;
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= 4'd0;
    end else begin
      grant <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_q <= 2'd3;
    end else if (pick != 4'd0) begin
      last_q <= {pick[3] | pick[2], pick[3] | pick[1]};
    end
  end

endmodule
