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
`ifndef CRSIC_SYNC_JITTER
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_BITS;
      stage2 <= RESET_BITS;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end
`else
  // Simulation only. A bit that changes keeps its old value in the first
  // stage for one more cycle at random, as a metastable first flop that
  // resolves late. The input has settled by the next edge, so a bit is never
  // held twice in a row. Synthesis never defines CRSIC_SYNC_JITTER.
  logic [WIDTH-1:0] held = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_BITS;
      stage2 <= RESET_BITS;
      held   <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (async_in[bit_index] != stage1[bit_index] && !held[bit_index] && $urandom_range(1, 0) == 1) begin
          stage1[bit_index] <= stage1[bit_index];
          held[bit_index]   <= 1'b1;
        end else begin
          stage1[bit_index] <= async_in[bit_index];
          held[bit_index]   <= 1'b0;
        end
      end
      stage2 <= stage1;
    end
  end
`endif

  assign sync_out = stage2;

endmodule
