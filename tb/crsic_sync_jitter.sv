// =============================================================================
// crsic_sync_jitter.sv  Synchroniser model whose first stage resolves late
// =============================================================================

// Replaces rtl/crsic_sync.sv in jitter runs. A bit that changes keeps its old
// value in the first stage for one more cycle at random, as a metastable
// first flop that resolves late. The input has settled by the next edge, so a
// bit is never held twice in a row.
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
  logic [WIDTH-1:0] held = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= RESET_BITS;
      stage2 <= RESET_BITS;
      held   <= '0;
    end else begin
      for (int b = 0; b < WIDTH; b++) begin
        if (async_in[b] != stage1[b] && !held[b] && $urandom_range(1, 0) == 1) begin
          held[b] <= 1'b1;
        end else begin
          stage1[b] <= async_in[b];
          held[b]   <= 1'b0;
        end
      end
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
