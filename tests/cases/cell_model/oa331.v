// The top's APB decode gate _10899_, with apb_paddr[2] on B2 and its inverse on A2.
module oa331_case (paddr, shared, a3, b3, c1, y);
  input paddr, shared, a3, b3, c1;
  output y;
  wire paddr_n;

  INVx1_ASAP7_75t_R u_inverter (.A(paddr), .Y(paddr_n));
  OA331x1_ASAP7_75t_R u_gate (.A1(shared), .A2(paddr_n), .A3(a3), .B1(shared), .B2(paddr), .B3(b3), .C1(c1), .Y(y));
endmodule
