// ============================================================================
// dsc_slice_crossed.v : eight two-flop chains, chain 5 crossed
// ============================================================================

// Fault for tools/check_scan_shift.py. The second flop of chain 5 takes its
// scan input from chain 4, so scan_out[5] repeats the bits of scan_in[4].
module dsc_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire [7:0] first;
 wire [7:0] second;

 SDFHx1_ASAP7_75t_L chain0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
 SDFHx1_ASAP7_75t_L chain0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[0]), .QN(second[0]));
 DLLx1_ASAP7_75t_L chain0_lockup (.CLK(clk), .D(second[0]), .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
 SDFHx1_ASAP7_75t_L chain1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[1]), .QN(second[1]));
 DLLx1_ASAP7_75t_L chain1_lockup (.CLK(clk), .D(second[1]), .Q(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
 SDFHx1_ASAP7_75t_L chain2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[2]), .QN(second[2]));
 DLLx1_ASAP7_75t_L chain2_lockup (.CLK(clk), .D(second[2]), .Q(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
 SDFHx1_ASAP7_75t_L chain3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[3]), .QN(second[3]));
 DLLx1_ASAP7_75t_L chain3_lockup (.CLK(clk), .D(second[3]), .Q(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
 SDFHx1_ASAP7_75t_L chain4_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[4]), .QN(second[4]));
 DLLx1_ASAP7_75t_L chain4_lockup (.CLK(clk), .D(second[4]), .Q(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
 SDFHx1_ASAP7_75t_L chain5_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[4]), .QN(second[5]));
 DLLx1_ASAP7_75t_L chain5_lockup (.CLK(clk), .D(second[5]), .Q(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
 SDFHx1_ASAP7_75t_L chain6_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[6]), .QN(second[6]));
 DLLx1_ASAP7_75t_L chain6_lockup (.CLK(clk), .D(second[6]), .Q(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
 SDFHx1_ASAP7_75t_L chain7_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[7]), .QN(second[7]));
 DLLx1_ASAP7_75t_L chain7_lockup (.CLK(clk), .D(second[7]), .Q(scan_out[7]));
endmodule
