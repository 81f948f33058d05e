// =============================================================================
// crsic_reset_sync.sv  Reset synchroniser with registered active-high outputs
// =============================================================================

module crsic_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_reset,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion is sampled as well as release, because the scan flops have no
  // asynchronous reset. The reset input must therefore last four clock cycles.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The port flops reset one edge ahead of the logic behind them, so a port
  // never completes a transfer at an edge where that logic takes its reset.
  assign port_reset = stage2;
  assign reset      = stage3;

endmodule
