// =============================================================================
// crsic_sync.sv  Two-flop synchroniser, one per bit
// =============================================================================

module crsic_sync #(
  parameter int WIDTH       = 1,
  parameter int RESET_VALUE = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  localparam logic [WIDTH-1:0] RESET_BITS = WIDTH'(RESET_VALUE);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Bits are independent, so a vector must never carry a multi-bit value.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_BITS;
      stage2 <= RESET_BITS;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
