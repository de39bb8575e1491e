// Release 1.1 side: r0 takes a OR b, and r1's unchanged function is mapped
// to other cells
module pair(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire ab;
  wire q0;
  wire q1;
  wire c_n;
  wire d1;
  OR2x2_ASAP7_75t_R u_or (.A(a), .B(b), .Y(ab));
  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(ab), .QN(q0));
  INVx1_ASAP7_75t_R u_inv (.A(c), .Y(c_n));
  XNOR2x2_ASAP7_75t_R u_xnor (.A(q0), .B(c_n), .Y(d1));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1));
  BUFx2_ASAP7_75t_R u_out (.A(q1), .Y(y));
endmodule
