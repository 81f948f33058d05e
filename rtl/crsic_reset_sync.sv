// =============================================================================
// crsic_reset_sync.sv  Reset synchroniser with registered active-high output
// =============================================================================

module crsic_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Assertion is sampled as well as release, because the scan flops have no
  // asynchronous reset. The reset input must therefore last four clock cycles.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n_in;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
