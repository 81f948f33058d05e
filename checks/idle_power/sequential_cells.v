// =============================================================================
// sequential_cells.v  Two-state models of the kit's scan flop and clock gate
// =============================================================================

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Scan flop
// -----------------------------------------------------------------------------

// Follows SDFHx1_ASAP7_75t_R, whose only output is the inverted state.
module scan_flop_model (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  reg state = 1'b0;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;
endmodule

// -----------------------------------------------------------------------------
// Clock gate
// -----------------------------------------------------------------------------

// Follows ICGx1_ASAP7_75t_R: the enable latch is open while CLK is low.
module clock_gate_model (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch = 1'b0;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
