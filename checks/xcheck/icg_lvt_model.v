// =============================================================================
// icg_lvt_model.v  Four-state model of the LVT clock gate
// =============================================================================

// The kit's cell models cover RVT only. This one follows ICGx1_ASAP7_75t_R:
// the enable latch is open while CLK is low and GCLK is CLK AND the latch.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  // A flop behind an unknown gate still sees a rising edge (0 to X), so an
  // unknown enable would go unseen downstream. It is reported here instead.
  always @(posedge CLK) begin
    if (crsic_xcheck_tb.core_checking && (ENA === 1'bx || ENA === 1'bz || SE === 1'bx || SE === 1'bz)) begin
      crsic_xcheck_tb.report_gate($sformatf("%m"), {ENA, SE});
    end
  end
endmodule
