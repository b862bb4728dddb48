// =============================================================================
// slvt_lane.v : lane netlist with half its cells SLVT
// =============================================================================

module hdec_lane (a, y);
  input a;
  output y;
  wire n1, n2, n3;

  INVx1_ASAP7_75t_L u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_3 (.A(n3), .Y(y));
endmodule
