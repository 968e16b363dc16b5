module prs_lane (a, b, clk, q);
  input a;
  input b;
  input clk;
  output q;

  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(a), .QN(q));
endmodule
