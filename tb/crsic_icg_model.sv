// =============================================================================
// crsic_icg_model.sv  Two-state model of the LVT clock gate
// =============================================================================

// Follows ICGx1_ASAP7_75t_R: the enable latch is open while CLK is low and
// GCLK is CLK AND the latch.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
