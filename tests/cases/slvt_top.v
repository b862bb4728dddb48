// =============================================================================
// slvt_top.v : top netlist with one SLVT cell in four
// =============================================================================

module quezon_hdec (a, y);
  input a;
  output [4:0] y;
  wire n1, n2, n3;

  INVx1_ASAP7_75t_L u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_3 (.A(n3), .Y(y[4]));
  hdec_lane u_lane0 (.a(a), .y(y[0]));
  hdec_lane u_lane1 (.a(a), .y(y[1]));
  hdec_lane u_lane2 (.a(a), .y(y[2]));
  hdec_lane u_lane3 (.a(a), .y(y[3]));
endmodule
