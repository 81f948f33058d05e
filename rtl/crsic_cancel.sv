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
  localparam int LATENCY   = 4;

  // sat16((a + b + c + d + 2) / 2) through two carry-save rows
  function automatic logic [15:0] halve_saturate(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c, input logic [22:0] d);
    logic [22:0] first_sum;
    logic [22:0] first_carry;
    logic [22:0] second_sum;
    logic [22:0] second_carry;
    logic [21:0] half;
    first_sum    = a ^ b ^ c;
    first_carry  = {(a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]), 1'b1};
    second_sum   = first_sum ^ first_carry ^ d;
    second_carry = {(first_sum[21:0] & first_carry[21:0]) | (first_sum[21:0] & d[21:0]) | (first_carry[21:0] & d[21:0]), 1'b1};
    half         = 22'((second_sum + second_carry) >> 1);
    if (half[21:15] == {7{half[21]}}) begin
      return half[15:0];
    end else if (half[21]) begin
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

  // R = P * s with s = (1 - 2c0) + j(1 - 2c1). A negation is an inversion plus
  // a carry-in. The pair sum of a cell is kept as well, so that a position sum
  // selects at most one term per cell even when both lanes of a cell meet.
  logic [17:0] regen_re_next [NUM_LANES];
  logic [17:0] regen_im_next [NUM_LANES];
  logic [18:0] pair_re_next [NUM_CELLS];
  logic [18:0] pair_im_next [NUM_CELLS];

  always_comb begin
    for (int c = 0; c < NUM_CELLS; c++) begin
      logic        flip_re;
      logic        flip_im;
      logic [18:0] est_re [2];
      logic [18:0] est_im [2];
      flip_re = pilot_in[2*c];
      flip_im = pilot_in[2*c+1];
      for (int port = 0; port < 2; port++) begin
        est_re[port] = {{3{prev_in[64*c+32*port+15]}}, prev_in[64*c+32*port +: 16]};
        est_im[port] = {{3{prev_in[64*c+32*port+31]}}, prev_in[64*c+32*port+16 +: 16]};
        regen_re_next[2*c+port] = 18'((est_re[port] ^ {19{flip_re}}) + (est_im[port] ^ {19{!flip_im}}) + 19'(flip_re) + 19'(!flip_im));
        regen_im_next[2*c+port] = 18'((est_re[port] ^ {19{flip_im}}) + (est_im[port] ^ {19{flip_re}}) + 19'(flip_im) + 19'(flip_re));
      end
      pair_re_next[c] = (est_re[0] ^ {19{flip_re}}) + (est_re[1] ^ {19{flip_re}}) + (est_im[0] ^ {19{!flip_im}}) + (est_im[1] ^ {19{!flip_im}}) + {17'd0, flip_re, 1'b0} + {17'd0, !flip_im, 1'b0};
      pair_im_next[c] = (est_re[0] ^ {19{flip_im}}) + (est_re[1] ^ {19{flip_im}}) + (est_im[0] ^ {19{flip_re}}) + (est_im[1] ^ {19{flip_re}}) + {17'd0, flip_im, 1'b0} + {17'd0, flip_re, 1'b0};
    end
  end

  logic [17:0]            regen_re [NUM_LANES];
  logic [17:0]            regen_im [NUM_LANES];
  logic [18:0]            pair_re [NUM_CELLS];
  logic [18:0]            pair_im [NUM_CELLS];
  logic [119:0]           grid_regen;
  logic [63:0]            serving_regen;
  logic [NUM_CELLS*2-1:0] pilot_regen;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      regen_re[i] <= regen_re_next[i];
      regen_im[i] <= regen_im_next[i];
    end
    for (int c = 0; c < NUM_CELLS; c++) begin
      pair_re[c] <= pair_re_next[c];
      pair_im[c] <= pair_im_next[c];
    end
    grid_regen    <= grid_in;
    serving_regen <= prev_in[63:0];
    pilot_regen   <= pilot_in;
  end

  // -----------------------------------------------------------------------------
  // Position sums and lane terms
  // -----------------------------------------------------------------------------

  logic [20:0] sum_re_next [6];
  logic [20:0] sum_im_next [6];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      sum_re_next[p] = '0;
      sum_im_next[p] = '0;
      for (int c = 0; c < NUM_CELLS; c++) begin
        logic [18:0] term_re;
        logic [18:0] term_im;
        term_re = ({regen_re[2*c][17], regen_re[2*c]} & {19{take_first[p][c]}})
                | ({regen_re[2*c+1][17], regen_re[2*c+1]} & {19{take_second[p][c]}})
                | (pair_re[c] & {19{take_pair[p][c]}});
        term_im = ({regen_im[2*c][17], regen_im[2*c]} & {19{take_first[p][c]}})
                | ({regen_im[2*c+1][17], regen_im[2*c+1]} & {19{take_second[p][c]}})
                | (pair_im[c] & {19{take_pair[p][c]}});
        sum_re_next[p] = sum_re_next[p] + {{2{term_re[18]}}, term_re};
        sum_im_next[p] = sum_im_next[p] + {{2{term_im[18]}}, term_im};
      end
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
        sample_re = sample_re | (grid_regen[20*p +: 10] & {10{lane_at[i][p]}});
        sample_im = sample_im | (grid_regen[20*p+10 +: 10] & {10{lane_at[i][p]}});
      end
      term_re_next[i] = {{5{sample_re[9]}}, sample_re, 4'b0000} + {regen_re[i][17], regen_re[i]};
      term_im_next[i] = {{5{sample_im[9]}}, sample_im, 4'b0000} + {regen_im[i][17], regen_im[i]};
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
    grid_sum    <= grid_regen;
    serving_sum <= serving_regen;
    pilot_sum   <= pilot_regen;
  end

  // -----------------------------------------------------------------------------
  // Despreading
  // -----------------------------------------------------------------------------

  // 2X = (T - S(pos)) conj(s) is a sum of four plain or inverted words. Exactly
  // two of them are inverted in every case, and the two carry-ins ride in the
  // free bit 0 of each carry row.
  logic [15:0] despread_re_next [NUM_LANES];
  logic [15:0] despread_im_next [NUM_LANES];

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      logic        flip_re;
      logic        flip_im;
      logic [20:0] near_re;
      logic [20:0] near_im;
      logic [22:0] lane_re;
      logic [22:0] lane_im;
      logic [22:0] cross_re;
      logic [22:0] cross_im;
      flip_re = pilot_sum[2*(i/2)];
      flip_im = pilot_sum[2*(i/2)+1];
      near_re = '0;
      near_im = '0;
      for (int p = 0; p < 6; p++) begin
        near_re = near_re | (sum_re[p] & {21{lane_at[i][p]}});
        near_im = near_im | (sum_im[p] & {21{lane_at[i][p]}});
      end
      lane_re  = {{4{term_re[i][18]}}, term_re[i]};
      lane_im  = {{4{term_im[i][18]}}, term_im[i]};
      cross_re = {{2{near_re[20]}}, near_re};
      cross_im = {{2{near_im[20]}}, near_im};
      despread_re_next[i] = halve_saturate(lane_re ^ {23{flip_re}}, cross_re ^ {23{!flip_re}}, lane_im ^ {23{flip_im}}, cross_im ^ {23{!flip_im}});
      despread_im_next[i] = halve_saturate(lane_im ^ {23{flip_re}}, cross_im ^ {23{!flip_re}}, lane_re ^ {23{!flip_im}}, cross_re ^ {23{flip_im}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      despread[32*i +: 32] <= {despread_im_next[i], despread_re_next[i]};
    end
    for (int p = 0; p < 6; p++) begin
      position_sum[42*p +: 42] <= {sum_im[p], sum_re[p]};
    end
    grid_out    <= grid_sum;
    serving_out <= serving_sum;
  end

endmodule
