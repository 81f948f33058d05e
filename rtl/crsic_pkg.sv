// =============================================================================
// crsic_pkg.sv  Configuration word layout
// =============================================================================

package crsic_pkg;

  // Field offsets
  localparam int CFG_ENABLE     = 0;
  localparam int CFG_PASSES     = 1;
  localparam int CFG_SHIFT      = 4;
  localparam int CFG_DAMP       = 7;
  localparam int CFG_CELL_ID    = 43;
  localparam int CFG_CELL_PORTS = 79;
  localparam int CFG_WIDTH      = 87;

  // Reset values
  localparam logic [CFG_WIDTH-1:0] CFG_DEFAULT = {
    2'd0, 2'd0, 2'd0, 2'd2,
    9'd0, 9'd0, 9'd0, 9'd0,
    9'd256, 9'd256, 9'd256, 9'd256,
    3'd2,
    3'd1,
    1'b0
  };

endpackage
