// Release 1.0 side of the eco_diff.py self-test: two registers and a port
module pair(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire ab;
  wire q0;
  wire q1;
  wire d1;
  AND2x2_ASAP7_75t_R u_and (.A(a), .B(b), .Y(ab));
  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(ab), .QN(q0));
  XOR2x2_ASAP7_75t_R u_xor (.A(q0), .B(c), .Y(d1));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1));
  BUFx2_ASAP7_75t_R u_out (.A(q1), .Y(y));
endmodule
