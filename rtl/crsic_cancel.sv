// =============================================================================
// crsic_cancel.sv  Pilot regeneration, position sums and despreading
// =============================================================================

module crsic_cancel #(
  parameter int NUM_CELLS = 4,
  parameter int TAG_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      in_valid,
  input  logic [TAG_WIDTH-1:0]      in_tag,
  input  logic                      output_sweep,
  input  logic [119:0]              grid,
  input  logic [NUM_CELLS*2*32-1:0] prev,
  input  logic [NUM_CELLS*2-1:0]    pilot,
  input  logic [NUM_CELLS*2*3-1:0]  lane_pos,
  input  logic [NUM_CELLS*2-1:0]    lane_active,
  output logic                      out_valid,
  output logic [TAG_WIDTH-1:0]      out_tag,
  output logic [NUM_CELLS*2*32-1:0] despread,
  output logic [6*2*21-1:0]         position_sum,
  output logic [119:0]              grid_out,
  output logic [63:0]               serving_out
);

  localparam int NUM_LANES = 2 * NUM_CELLS;
  localparam int LATENCY   = 5;
  localparam int WORD      = 23;

  // -----------------------------------------------------------------------------
  // Arithmetic helpers
  // -----------------------------------------------------------------------------

  // Carry-save adder returning {carry row, sum row}. Bit 0 of the carry row is
  // free and carries fill, which is how the +1 of each negation gets in.
  function automatic logic [2*WORD-1:0] compress(input logic [WORD-1:0] a, input logic [WORD-1:0] b, input logic [WORD-1:0] c, input logic fill);
    logic [WORD-2:0] carries;
    carries = (a[WORD-2:0] & b[WORD-2:0]) | (a[WORD-2:0] & c[WORD-2:0]) | (b[WORD-2:0] & c[WORD-2:0]);
    return {carries, fill, a ^ b ^ c};
  endfunction

  function automatic logic [WORD-1:0] widen(input logic [17:0] value);
    return {{(WORD-18){value[17]}}, value};
  endfunction

  // a + b + carry_in as one two-operand adder
  function automatic logic [WORD-1:0] add(input logic [WORD-1:0] a, input logic [WORD-1:0] b, input logic carry_in);
    return WORD'(({a, 1'b1} + {b, carry_in}) >> 1);
  endfunction

  function automatic logic [WORD-1:0] resolve(input logic [2*WORD-1:0] rows);
    return rows[WORD-1:0] + rows[2*WORD-1:WORD];
  endfunction

  // sat16 of half the sum, whose bit 0 is always zero here. The bits above 15
  // are added for both values of the carry out of bit 15, so the overflow test
  // runs beside the low adder instead of after a full-width one.
  function automatic logic [15:0] halve_saturate(input logic [2*WORD-1:0] rows);
    logic [WORD-1:0]  sum_row;
    logic [WORD-1:0]  carry_row;
    logic [15:0]      low;
    logic [15:0]      half;
    logic [WORD-17:0] upper_plain;
    logic [WORD-17:0] upper_carried;
    logic             uniform;
    logic             negative;
    sum_row       = rows[WORD-1:0];
    carry_row     = rows[2*WORD-1:WORD];
    low           = 16'(({1'b0, sum_row[15:0]} + {1'b0, carry_row[15:0]}) >> 1);
    half          = {sum_row[16] ^ carry_row[16] ^ low[15], low[14:0]};
    upper_plain   = sum_row[WORD-1:16] + carry_row[WORD-1:16];
    upper_carried = sum_row[WORD-1:16] + carry_row[WORD-1:16] + 1'b1;
    if (low[15]) begin
      uniform  = upper_carried == '0 || upper_carried == '1;
      negative = upper_carried[WORD-17];
    end else begin
      uniform  = upper_plain == '0 || upper_plain == '1;
      negative = upper_plain[WORD-17];
    end
    if (uniform) begin
      return half;
    end else if (negative) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Valid and tag
  // -----------------------------------------------------------------------------

  logic [LATENCY-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int k = 1; k < LATENCY; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag   = tag_pipe[LATENCY-1];

  // -----------------------------------------------------------------------------
  // Lane membership
  // -----------------------------------------------------------------------------

  // The static inputs are decoded into flops so that their wide fan-out starts
  // at a register. The decode lags the inputs by a cycle, which is harmless
  // because it is first used two stages after the input registers.
  logic [NUM_LANES-1:0] member_next [6];
  logic [5:0]           lane_at_next [NUM_LANES];

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      for (int p = 0; p < 6; p++) begin
        lane_at_next[i][p] = lane_pos[3*i +: 3] == 3'(p);
        member_next[p][i]  = lane_at_next[i][p] && lane_active[i] && !(output_sweep && i < 2);
      end
    end
  end

  logic [5:0]           lane_at [NUM_LANES];
  logic [NUM_CELLS-1:0] take_first [6];
  logic [NUM_CELLS-1:0] take_second [6];
  logic [NUM_CELLS-1:0] take_pair [6];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_at[i] <= lane_at_next[i];
    end
    for (int p = 0; p < 6; p++) begin
      for (int c = 0; c < NUM_CELLS; c++) begin
        take_first[p][c]  <= member_next[p][2*c] && !member_next[p][2*c+1];
        take_second[p][c] <= !member_next[p][2*c] && member_next[p][2*c+1];
        take_pair[p][c]   <= member_next[p][2*c] && member_next[p][2*c+1];
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Input registers
  // -----------------------------------------------------------------------------

  logic [119:0]            grid_in;
  logic [NUM_LANES*32-1:0] prev_in;
  logic [NUM_CELLS*2-1:0]  pilot_in;

  always_ff @(posedge clk) begin
    grid_in  <= grid;
    prev_in  <= prev;
    pilot_in <= pilot;
  end

  // -----------------------------------------------------------------------------
  // Regenerated pilots
  // -----------------------------------------------------------------------------

  // R = P * s with s = (1 - 2c0) + j(1 - 2c1), so every part is a sum of plain
  // or inverted words plus one carry-in per inversion. The pair sum of a cell
  // is kept as well, so that a position sum takes at most one term per cell
  // even when both lanes of a cell meet at one position.
  logic [17:0] regenerated_re_next [NUM_LANES];
  logic [17:0] regenerated_im_next [NUM_LANES];
  logic [18:0] pair_re_next [NUM_CELLS];
  logic [18:0] pair_im_next [NUM_CELLS];

  always_comb begin
    for (int c = 0; c < NUM_CELLS; c++) begin
      logic              flip_re;
      logic              flip_im;
      logic [WORD-1:0]   real_part [2];
      logic [WORD-1:0]   imag_part [2];
      logic [WORD-1:0]   mask_re;
      logic [WORD-1:0]   mask_im;
      logic [2*WORD-1:0] rows;
      flip_re = pilot_in[2*c];
      flip_im = pilot_in[2*c+1];
      mask_re = {WORD{flip_re}};
      mask_im = {WORD{flip_im}};
      for (int port = 0; port < 2; port++) begin
        real_part[port] = widen({{2{prev_in[64*c+32*port+15]}}, prev_in[64*c+32*port +: 16]});
        imag_part[port] = widen({{2{prev_in[64*c+32*port+31]}}, prev_in[64*c+32*port+16 +: 16]});
        rows = compress(real_part[port] ^ mask_re, imag_part[port] ^ ~mask_im, WORD'(!flip_im), flip_re);
        regenerated_re_next[2*c+port] = 18'(resolve(rows));
        rows = compress(real_part[port] ^ mask_im, imag_part[port] ^ mask_re, WORD'(flip_re), flip_im);
        regenerated_im_next[2*c+port] = 18'(resolve(rows));
      end
      rows = compress(real_part[0] ^ mask_re, real_part[1] ^ mask_re, imag_part[0] ^ ~mask_im, flip_re);
      rows = compress(rows[WORD-1:0], rows[2*WORD-1:WORD], imag_part[1] ^ ~mask_im, flip_re);
      rows = compress(rows[WORD-1:0], rows[2*WORD-1:WORD], WORD'(!flip_im), !flip_im);
      pair_re_next[c] = 19'(resolve(rows));
      rows = compress(real_part[0] ^ mask_im, real_part[1] ^ mask_im, imag_part[0] ^ mask_re, flip_im);
      rows = compress(rows[WORD-1:0], rows[2*WORD-1:WORD], imag_part[1] ^ mask_re, flip_im);
      rows = compress(rows[WORD-1:0], rows[2*WORD-1:WORD], WORD'(flip_re), flip_re);
      pair_im_next[c] = 19'(resolve(rows));
    end
  end

  logic [17:0]            regenerated_re [NUM_LANES];
  logic [17:0]            regenerated_im [NUM_LANES];
  logic [18:0]            pair_re [NUM_CELLS];
  logic [18:0]            pair_im [NUM_CELLS];
  logic [119:0]           grid_regenerated;
  logic [63:0]            serving_regenerated;
  logic [NUM_CELLS*2-1:0] pilot_regenerated;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      regenerated_re[i] <= regenerated_re_next[i];
      regenerated_im[i] <= regenerated_im_next[i];
    end
    for (int c = 0; c < NUM_CELLS; c++) begin
      pair_re[c] <= pair_re_next[c];
      pair_im[c] <= pair_im_next[c];
    end
    grid_regenerated    <= grid_in;
    serving_regenerated <= prev_in[63:0];
    pilot_regenerated   <= pilot_in;
  end

  // -----------------------------------------------------------------------------
  // Position sums and lane terms
  // -----------------------------------------------------------------------------

  logic [20:0] sum_re_next [6];
  logic [20:0] sum_im_next [6];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic [WORD-1:0]   term_re [NUM_CELLS];
      logic [WORD-1:0]   term_im [NUM_CELLS];
      logic [2*WORD-1:0] rows_re;
      logic [2*WORD-1:0] rows_im;
      for (int c = 0; c < NUM_CELLS; c++) begin
        term_re[c] = (widen(regenerated_re[2*c]) & {WORD{take_first[p][c]}})
                   | (widen(regenerated_re[2*c+1]) & {WORD{take_second[p][c]}})
                   | ({{(WORD-19){pair_re[c][18]}}, pair_re[c]} & {WORD{take_pair[p][c]}});
        term_im[c] = (widen(regenerated_im[2*c]) & {WORD{take_first[p][c]}})
                   | (widen(regenerated_im[2*c+1]) & {WORD{take_second[p][c]}})
                   | ({{(WORD-19){pair_im[c][18]}}, pair_im[c]} & {WORD{take_pair[p][c]}});
      end
      rows_re = {term_re[1], term_re[0]};
      rows_im = {term_im[1], term_im[0]};
      for (int c = 2; c < NUM_CELLS; c++) begin
        rows_re = compress(rows_re[WORD-1:0], rows_re[2*WORD-1:WORD], term_re[c], 1'b0);
        rows_im = compress(rows_im[WORD-1:0], rows_im[2*WORD-1:WORD], term_im[c], 1'b0);
      end
      sum_re_next[p] = 21'(resolve(rows_re));
      sum_im_next[p] = 21'(resolve(rows_im));
    end
  end

  // T = 16 Y(pos) + R for each lane
  logic [18:0] term_re_next [NUM_LANES];
  logic [18:0] term_im_next [NUM_LANES];

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      logic [9:0] sample_re;
      logic [9:0] sample_im;
      sample_re = '0;
      sample_im = '0;
      for (int p = 0; p < 6; p++) begin
        sample_re = sample_re | (grid_regenerated[20*p +: 10] & {10{lane_at[i][p]}});
        sample_im = sample_im | (grid_regenerated[20*p+10 +: 10] & {10{lane_at[i][p]}});
      end
      term_re_next[i] = {{5{sample_re[9]}}, sample_re, 4'b0000} + {regenerated_re[i][17], regenerated_re[i]};
      term_im_next[i] = {{5{sample_im[9]}}, sample_im, 4'b0000} + {regenerated_im[i][17], regenerated_im[i]};
    end
  end

  logic [20:0]            sum_re [6];
  logic [20:0]            sum_im [6];
  logic [18:0]            term_re [NUM_LANES];
  logic [18:0]            term_im [NUM_LANES];
  logic [119:0]           grid_sum;
  logic [63:0]            serving_sum;
  logic [NUM_CELLS*2-1:0] pilot_sum;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      sum_re[p] <= sum_re_next[p];
      sum_im[p] <= sum_im_next[p];
    end
    for (int i = 0; i < NUM_LANES; i++) begin
      term_re[i] <= term_re_next[i];
      term_im[i] <= term_im_next[i];
    end
    grid_sum    <= grid_regenerated;
    serving_sum <= serving_regenerated;
    pilot_sum   <= pilot_regenerated;
  end

  // -----------------------------------------------------------------------------
  // Lane differences
  // -----------------------------------------------------------------------------

  // D = T - S(pos) = 16 Y(pos) - (S(pos) - R), the sample less every other
  // active lane's pilot at this lane's position
  logic [21:0] difference_re_next [NUM_LANES];
  logic [21:0] difference_im_next [NUM_LANES];

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      logic [20:0] lane_sum_re;
      logic [20:0] lane_sum_im;
      lane_sum_re = '0;
      lane_sum_im = '0;
      for (int p = 0; p < 6; p++) begin
        lane_sum_re = lane_sum_re | (sum_re[p] & {21{lane_at[i][p]}});
        lane_sum_im = lane_sum_im | (sum_im[p] & {21{lane_at[i][p]}});
      end
      difference_re_next[i] = 22'(add({{(WORD-19){term_re[i][18]}}, term_re[i]}, ~{{(WORD-21){lane_sum_re[20]}}, lane_sum_re}, 1'b1));
      difference_im_next[i] = 22'(add({{(WORD-19){term_im[i][18]}}, term_im[i]}, ~{{(WORD-21){lane_sum_im[20]}}, lane_sum_im}, 1'b1));
    end
  end

  logic [21:0]            difference_re [NUM_LANES];
  logic [21:0]            difference_im [NUM_LANES];
  logic [20:0]            sum_re_difference [6];
  logic [20:0]            sum_im_difference [6];
  logic [119:0]           grid_difference;
  logic [63:0]            serving_difference;
  logic [NUM_CELLS*2-1:0] pilot_difference;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      difference_re[i] <= difference_re_next[i];
      difference_im[i] <= difference_im_next[i];
    end
    for (int p = 0; p < 6; p++) begin
      sum_re_difference[p] <= sum_re[p];
      sum_im_difference[p] <= sum_im[p];
    end
    grid_difference    <= grid_sum;
    serving_difference <= serving_sum;
    pilot_difference   <= pilot_sum;
  end

  // -----------------------------------------------------------------------------
  // Despreading
  // -----------------------------------------------------------------------------

  // 2X = D conj(s), each part a sum of two plain or inverted words
  logic [15:0] despread_re_next [NUM_LANES];
  logic [15:0] despread_im_next [NUM_LANES];

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      logic              flip_re;
      logic              flip_im;
      logic [WORD-1:0]   lane_re;
      logic [WORD-1:0]   lane_im;
      logic [2*WORD-1:0] rows;
      flip_re = pilot_difference[2*(i/2)];
      flip_im = pilot_difference[2*(i/2)+1];
      lane_re = {{(WORD-22){difference_re[i][21]}}, difference_re[i]};
      lane_im = {{(WORD-22){difference_im[i][21]}}, difference_im[i]};
      rows = compress(lane_re ^ {WORD{flip_re}}, lane_im ^ {WORD{flip_im}}, WORD'(flip_im), flip_re);
      despread_re_next[i] = halve_saturate(rows);
      rows = compress(lane_im ^ {WORD{flip_re}}, lane_re ^ {WORD{!flip_im}}, WORD'(!flip_im), flip_re);
      despread_im_next[i] = halve_saturate(rows);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      despread[32*i +: 32] <= {despread_im_next[i], despread_re_next[i]};
    end
    for (int p = 0; p < 6; p++) begin
      position_sum[42*p +: 42] <= {sum_im_difference[p], sum_re_difference[p]};
    end
    grid_out    <= grid_difference;
    serving_out <= serving_difference;
  end

endmodule
