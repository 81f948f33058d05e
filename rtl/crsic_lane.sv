// =============================================================================
// crsic_lane.sv  Smoother and damping for one cell-port
// =============================================================================

module crsic_lane #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 backward,
  input  logic                 first,
  input  logic [31:0]          x,
  input  logic [31:0]          prev,
  input  logic [2:0]           shift,
  input  logic [8:0]           damp,
  input  logic                 active,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          value
);

  localparam int DEPTH = 4;

  // -----------------------------------------------------------------------------
  // Arithmetic helpers
  // -----------------------------------------------------------------------------

  // ((2^s - 1) H + X) >>> s with a carry-save stage ahead of one adder. The +1
  // of -H sits in the free bit 0 of the carry row.
  function automatic logic [15:0] smooth(input logic [15:0] state, input logic [15:0] sample, input logic [3:0] select);
    logic [19:0] scaled;
    logic [19:0] negated;
    logic [19:0] incoming;
    logic [19:0] partial;
    logic [18:0] carries;
    logic [18:0] total;
    scaled   = ({{3{state[15]}}, state, 1'b0} & {20{select[0]}})
             | ({{2{state[15]}}, state, 2'b00} & {20{select[1]}})
             | ({state[15], state, 3'b000} & {20{select[2]}})
             | ({state, 4'b0000} & {20{select[3]}});
    negated  = ~{{4{state[15]}}, state};
    incoming = {{4{sample[15]}}, sample};
    partial  = scaled ^ negated ^ incoming;
    carries  = (scaled[18:0] & negated[18:0]) | (scaled[18:0] & incoming[18:0]) | (negated[18:0] & incoming[18:0]);
    total    = 19'((partial + {carries, 1'b1}) >> 1);
    return (total[15:0] & {16{select[0]}})
         | (total[16:1] & {16{select[1]}})
         | (total[17:2] & {16{select[2]}})
         | (total[18:3] & {16{select[3]}});
  endfunction

  function automatic logic [53:0] compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    logic [25:0] carries;
    carries = (a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]);
    return {carries, 1'b0, a ^ b ^ c};
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] level);
    if (level[18:15] == {4{level[18]}}) begin
      return level[15:0];
    end else if (level[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Valid and tag
  // -----------------------------------------------------------------------------

  logic [DEPTH-1:0]     valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [DEPTH];

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int k = 1; k < DEPTH; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  assign out_valid = backward ? valid_pipe[3] : valid_pipe[2];
  assign out_tag   = backward ? tag_pipe[3] : tag_pipe[2];

  // -----------------------------------------------------------------------------
  // Static decode
  // -----------------------------------------------------------------------------

  // Shift and B are decoded into flops so that the loop and the multiplier see
  // register outputs. The decode lags the inputs by a cycle, which is harmless
  // because the first use is one stage after the input registers.
  logic [10:0] damp_bits;
  logic [3:0]  shift_select;
  logic [4:0]  digit_one;
  logic [4:0]  digit_two;
  logic [4:0]  digit_negative;

  assign damp_bits = {1'b0, damp, 1'b0};

  // Shifts outside 1..4 act as 4. Digit k of B is in -2..2, and digit 4 is
  // never negative because B is unsigned.
  always_ff @(posedge clk) begin
    shift_select[0] <= shift == 3'd1;
    shift_select[1] <= shift == 3'd2;
    shift_select[2] <= shift == 3'd3;
    shift_select[3] <= !(shift == 3'd1 || shift == 3'd2 || shift == 3'd3);
    for (int k = 0; k < 5; k++) begin
      digit_one[k]      <= damp_bits[2*k+1] ^ damp_bits[2*k];
      digit_two[k]      <= (damp_bits[2*k+2 -: 3] == 3'b011) || (damp_bits[2*k+2 -: 3] == 3'b100);
      digit_negative[k] <= damp_bits[2*k+2];
    end
  end

  // -----------------------------------------------------------------------------
  // Input registers
  // -----------------------------------------------------------------------------

  logic [15:0] sample [2];
  logic [15:0] estimate_in [2];
  logic        restart;

  always_ff @(posedge clk) begin
    sample[0]      <= x[15:0];
    sample[1]      <= x[31:16];
    estimate_in[0] <= prev[15:0];
    estimate_in[1] <= prev[31:16];
    restart        <= first;
  end

  // -----------------------------------------------------------------------------
  // Smoother
  // -----------------------------------------------------------------------------

  logic [15:0] state [2];
  logic [15:0] estimate [2];

  always_ff @(posedge clk) begin
    if (valid_pipe[0]) begin
      for (int c = 0; c < 2; c++) begin
        state[c] <= restart ? sample[c] : smooth(state[c], sample[c], shift_select);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      estimate[c] <= estimate_in[c];
    end
  end

  // -----------------------------------------------------------------------------
  // Damping
  // -----------------------------------------------------------------------------

  // The rows of 256 P + 128 + B (H - P) are reduced to a sum and a carry word
  // here, and the one carry-propagate adder follows in the next stage. Row 5
  // is 256 P + 128, and its zero bits 0, 2, 4 and 6 take the +1 of each
  // negative digit.
  logic [26:0] damp_sum_next [2];
  logic [26:0] damp_carry_next [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [16:0] difference;
      logic [26:0] multiplicand;
      logic [26:0] rows [6];
      logic [53:0] level_a;
      logic [53:0] level_b;
      logic [53:0] level_c;
      logic [53:0] level_d;
      difference   = {state[c][15], state[c]} - {estimate[c][15], estimate[c]};
      multiplicand = {{10{difference[16]}}, difference};
      for (int k = 0; k < 5; k++) begin
        rows[k] = 27'((((multiplicand & {27{digit_one[k]}}) | ({multiplicand[25:0], 1'b0} & {27{digit_two[k]}})) ^ {27{digit_negative[k]}}) << (2*k));
      end
      rows[5]            = {{3{estimate[c][15]}}, estimate[c], 1'b1, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};
      level_a            = compress(rows[0], rows[1], rows[2]);
      level_b            = compress(rows[3], rows[4], rows[5]);
      level_c            = compress(level_a[26:0], level_a[53:27], level_b[26:0]);
      level_d            = compress(level_c[26:0], level_c[53:27], level_b[53:27]);
      damp_sum_next[c]   = level_d[26:0];
      damp_carry_next[c] = level_d[53:27];
    end
  end

  logic [26:0] damp_sum [2];
  logic [26:0] damp_carry [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      damp_sum[c]   <= damp_sum_next[c];
      damp_carry[c] <= damp_carry_next[c];
    end
  end

  // -----------------------------------------------------------------------------
  // Output
  // -----------------------------------------------------------------------------

  logic [26:0] damped [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      damped[c] = damp_sum[c] + damp_carry[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!active) begin
        value[16*c +: 16] <= 16'h0000;
      end else if (backward) begin
        value[16*c +: 16] <= saturate(damped[c][26:8]);
      end else begin
        value[16*c +: 16] <= state[c];
      end
    end
  end

endmodule
