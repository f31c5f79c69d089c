// ==========================================================================
// dsk_lane.v
// Lane netlist with 40% SLVT cells, for the SLVT check
// ==========================================================================

// Four of the nine counted cells are SLVT (44%), over the limit of 28%.
// The tap cell is physical only and is not counted.

module dsk_lane (core_clk, in_a, out_y);
  input core_clk;
  input in_a;
  output out_y;
  wire [3:0] n;

  TAPCELL_ASAP7_75t_R u_tap ();
  dsk_lane_stage u_stage_0 (.clk(core_clk), .d(in_a), .q(n[0]));
  dsk_lane_stage u_stage_1 (.clk(core_clk), .d(n[0]), .q(n[1]));
  INVx1_ASAP7_75t_SL u_inv_0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_inv_1 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_buf (.A(n[3]), .Y(out_y));
  fakeregfile_64x64 u_regfile ();
endmodule

module dsk_lane_stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_SL u_inv (.A(d), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
