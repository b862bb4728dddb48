// =============================================================================
// scan_shift_cut.v : lane-shaped netlist with one chain cut
// =============================================================================

// Four chains of three SDFH flops behind a clock gate. The middle flop of
// chain 2 takes its scan input from a tie cell, not from the flop before it.
module hdec_lane (core_clk, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire gated_clk;
  wire tie_low;
  wire [11:0] qn;

  ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk), .ENA(tie_low), .SE(test_mode), .GCLK(gated_clk));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));

  SDFHx1_ASAP7_75t_L u_flop_0_0 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_L u_flop_0_1 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_L u_flop_0_2 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));
  BUFx2_ASAP7_75t_L u_out_0 (.A(qn[2]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L u_flop_1_0 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_L u_flop_1_1 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
  SDFHx1_ASAP7_75t_L u_flop_1_2 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(qn[4]), .QN(qn[5]));
  BUFx2_ASAP7_75t_L u_out_1 (.A(qn[5]), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L u_flop_2_0 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(qn[6]));
  SDFHx1_ASAP7_75t_L u_flop_2_1 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN(qn[7]));
  SDFHx1_ASAP7_75t_L u_flop_2_2 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(qn[7]), .QN(qn[8]));
  BUFx2_ASAP7_75t_L u_out_2 (.A(qn[8]), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L u_flop_3_0 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(qn[9]));
  SDFHx1_ASAP7_75t_L u_flop_3_1 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(qn[9]), .QN(qn[10]));
  SDFHx1_ASAP7_75t_L u_flop_3_2 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(qn[10]), .QN(qn[11]));
  BUFx2_ASAP7_75t_L u_out_3 (.A(qn[11]), .Y(scan_out[3]));

endmodule
