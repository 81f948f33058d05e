// =============================================================================
// checks_gating_bad.v  Netlist with most flops ungated
// =============================================================================

module crsic_gating_bad (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [4:0] d;
  output [4:0] q;
  wire clk;
  wire enable;
  wire scan_en;
  wire [4:0] d;
  wire [4:0] q;
  wire gated_clk;
  wire leaf_clk;
  wire tree_clk;
  wire inverted_clk;

  // Clock tree
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_L gated_buffer (.A(gated_clk), .Y(leaf_clk));
  BUFx12f_ASAP7_75t_L root_buffer (.A(clk), .Y(tree_clk));
  INVx2_ASAP7_75t_SL root_inverter (.A(clk), .Y(inverted_clk));

  // One flop gated, four on the free clock
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(leaf_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(tree_clk), .D(d[1]), .QN(q[1]));
  DFFHQNx2_ASAP7_75t_L flop2 (.CLK(tree_clk), .D(d[2]), .QN(q[2]));
  SDFHx1_ASAP7_75t_L flop3 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(d[2]), .QN(q[3]));
  DFFLQNx1_ASAP7_75t_L flop4 (.CLK(inverted_clk), .D(d[4]), .QN(q[4]));
endmodule
