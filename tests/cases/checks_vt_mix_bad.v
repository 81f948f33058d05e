// =============================================================================
// checks_vt_mix_bad.v  Netlist with mostly SLVT cells
// =============================================================================

module crsic_vt_mix_bad (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire clk;
  wire a;
  wire b;
  wire y;
  wire [3:0] stage;

  // Logic: four SLVT, one LVT, one RVT
  NAND2xp5_ASAP7_75t_SL nand0 (.A(a), .B(b), .Y(stage[0]));
  INVx1_ASAP7_75t_SL inv0 (.A(stage[0]), .Y(stage[1]));
  NOR2xp33_ASAP7_75t_SL nor0 (.A(stage[1]), .B(a), .Y(stage[2]));
  BUFx2_ASAP7_75t_SL buf0 (.A(stage[2]), .Y(stage[3]));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk), .D(stage[3]), .QN(y));
  TIELOx1_ASAP7_75t_R tie0 (.L());

  // Physical cells, not counted
  TAPCELL_ASAP7_75t_L tap0 ();
  FILLER_ASAP7_75t_SL fill0 ();
  DECAPx2_ASAP7_75t_SL decap0 ();
endmodule
