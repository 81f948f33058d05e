// =============================================================================
// crsic_pilot_seed.sv  Per-cell x2 seeds and pilot positions
// =============================================================================

module crsic_pilot_seed #(
  parameter int NUM_CELLS = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  input  logic [4:0]              slot,
  input  logic [2:0]              symbol,
  input  logic [NUM_CELLS*9-1:0]  cell_id,
  output logic                    done,
  output logic [NUM_CELLS*31-1:0] x2_seed,
  output logic [NUM_CELLS*6-1:0]  lane_pos
);

  localparam int INDEX_WIDTH = $clog2(NUM_CELLS);
  localparam int JUMP        = 1620;

  localparam logic [INDEX_WIDTH-1:0] LAST_CELL = INDEX_WIDTH'(NUM_CELLS - 1);

  // -----------------------------------------------------------------------------
  // x2 jump matrix
  // -----------------------------------------------------------------------------

  // Row k is the mask of c_init bits whose parity gives x2(1620 + k).
  function automatic logic [31*31-1:0] x2_jump_matrix();
    logic [31*31-1:0] rows;
    logic [30:0]      feedback;
    for (int k = 0; k < 31; k++) begin
      rows[31*k +: 31] = 31'd1 << k;
    end
    for (int n = 0; n < JUMP; n++) begin
      feedback = rows[0 +: 31] ^ rows[31 +: 31] ^ rows[62 +: 31] ^ rows[93 +: 31];
      rows     = {feedback, rows[31*31-1:31]};
    end
    return rows;
  endfunction

  localparam logic [31*31-1:0] X2_JUMP = x2_jump_matrix();

  // -----------------------------------------------------------------------------
  // Cell sequencing
  // -----------------------------------------------------------------------------

  logic                   busy;
  logic [INDEX_WIDTH-1:0] count;
  logic                   issue;
  logic [INDEX_WIDTH-1:0] cell_index;

  assign issue      = start || busy;
  assign cell_index = start ? '0 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (issue) begin
      busy  <= cell_index != LAST_CELL;
      count <= cell_index + 1'b1;
    end
  end

  // -----------------------------------------------------------------------------
  // Operands
  // -----------------------------------------------------------------------------

  logic [7:0]             symbol_term;
  logic [8:0]             id;
  logic                   operand_valid;
  logic [INDEX_WIDTH-1:0] operand_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      symbol_term   <= 8'd7 * (8'(slot) + 8'd1) + 8'(symbol) + 8'd1;
      id            <= cell_id[9*cell_index +: 9];
      operand_index <= cell_index;
    end
  end

  // -----------------------------------------------------------------------------
  // c_init
  // -----------------------------------------------------------------------------

  logic [9:0]             id_term;
  logic [17:0]            product;
  logic [30:0]            c_init;
  logic [2:0]             id_mod6;
  logic [INDEX_WIDTH-1:0] jump_index;
  logic                   jump_valid;

  assign id_term = {id, 1'b1};
  assign product = 18'(symbol_term) * 18'(id_term);

  always_ff @(posedge clk) begin
    if (reset) begin
      jump_valid <= 1'b0;
    end else begin
      jump_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      c_init     <= {3'b000, product, id_term};
      id_mod6    <= 3'(id % 9'd6);
      jump_index <= operand_index;
    end
  end

  // -----------------------------------------------------------------------------
  // Jump and positions
  // -----------------------------------------------------------------------------

  logic [30:0] jumped;
  logic [2:0]  pos_shifted;
  logic [2:0]  pos_port0;
  logic [2:0]  pos_port1;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      jumped[k] = ^(X2_JUMP[31*k +: 31] & c_init);
    end
  end

  assign pos_shifted = id_mod6 < 3'd3 ? id_mod6 + 3'd3 : id_mod6 - 3'd3;
  assign pos_port0   = symbol == 3'd0 ? id_mod6 : pos_shifted;
  assign pos_port1   = symbol == 3'd4 ? id_mod6 : pos_shifted;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CELLS; c++) begin
      if (jump_valid && jump_index == INDEX_WIDTH'(c)) begin
        x2_seed[31*c +: 31] <= jumped;
        lane_pos[6*c +: 6]  <= {pos_port1, pos_port0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= jump_valid && jump_index == LAST_CELL;
    end
  end

endmodule
