// ============================================================================
// slvt_heavy.v : netlist with three SLVT cells in four
// ============================================================================
// Deliberate test bug for tools/vt_share.py, which must fail on this file.

module slvt_heavy (input a, input b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
endmodule
