// =============================================================================
// crsic_pilot_gen.sv  Gold sequence generator, one group a cycle
// =============================================================================

module crsic_pilot_gen (
  input  logic        clk,
  input  logic        rewind,
  input  logic        advance,
  input  logic [30:0] x2_seed,
  output logic [1:0]  pilot
);

  // -----------------------------------------------------------------------------
  // x1 state at n = 1620
  // -----------------------------------------------------------------------------

  localparam int JUMP = 1620;

  function automatic logic [30:0] x1_at_jump();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < JUMP; n++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  localparam logic [30:0] X1_START = x1_at_jump();

  // -----------------------------------------------------------------------------
  // Two steps per group
  // -----------------------------------------------------------------------------

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  assign x1_next = {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
  assign x2_next = {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};

  always_ff @(posedge clk) begin
    if (rewind) begin
      x1    <= X1_START;
      x2    <= x2_seed;
      pilot <= X1_START[1:0] ^ x2_seed[1:0];
    end else if (advance) begin
      x1    <= x1_next;
      x2    <= x2_next;
      pilot <= x1_next[1:0] ^ x2_next[1:0];
    end
  end

endmodule
