// The top's APB decode gate _10909_, with one net on A1 and B1.
module ao221_case (shared, a2, b2, c, y);
  input shared, a2, b2, c;
  output y;

  AO221x2_ASAP7_75t_SL u_gate (.A1(shared), .A2(a2), .B1(shared), .B2(b2), .C(c), .Y(y));
endmodule
