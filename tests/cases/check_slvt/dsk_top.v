// ==========================================================================
// dsk_top.v
// Top netlist, one SLVT cell in four
// ==========================================================================

module dsk_top (core_clk, in_a, in_b, out_y);
  input core_clk;
  input in_a;
  input in_b;
  output out_y;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_R u_nand (.A(in_a), .B(in_b), .Y(n1));
  INVx2_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(n2), .QN(out_y));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y());
  dsk_lane u_lane_xi (.core_clk(core_clk));
  dsk_lane u_lane_xq (.core_clk(core_clk));
  dsk_lane u_lane_yi (.core_clk(core_clk));
  dsk_lane u_lane_yq (.core_clk(core_clk));
endmodule
