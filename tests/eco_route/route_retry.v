// Small routed block on which the ECO's route retry is exercised.
module route_retry (clk, a, b, y, z);
  input clk, a, b;
  output y, z;
  wire n1, n2, n3, n4, q1, q2;

  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_R u2 (.A(n1), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(q1));
  INVx1_ASAP7_75t_R u3 (.A(q1), .Y(n3));
  NOR2x1_ASAP7_75t_R u4 (.A(n3), .B(n1), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \r2[0]  (.CLK(clk), .D(n4), .QN(q2));
  BUFx2_ASAP7_75t_R u5 (.A(q2), .Y(y));
  INVx1_ASAP7_75t_R u6 (.A(n3), .Y(z));
endmodule
