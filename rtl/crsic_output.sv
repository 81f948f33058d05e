// =============================================================================
// crsic_output.sv  Neighbour removal and the two stream masters
// =============================================================================

module crsic_output #(
  parameter int DEPTH = 10
) (
  input  logic               clk,
  input  logic               data_clk,
  input  logic               reset,

  // Sweep credits
  input  logic               issue,
  output logic               credit,
  output logic               busy,

  // From the network
  input  logic               in_valid,
  input  logic               in_last,
  input  logic [7:0]         in_tuser,
  input  logic [6*2*21-1:0]  position_sum,
  input  logic [119:0]       grid,
  input  logic [63:0]        serving,

  // Cleaned grid
  output logic [119:0]       m_grid_tdata,
  output logic [7:0]         m_grid_tuser,
  output logic               m_grid_tvalid,
  output logic               m_grid_tlast,
  input  logic               m_grid_tready,

  // Estimates
  output logic [63:0]        m_est_tdata,
  output logic [7:0]         m_est_tuser,
  output logic               m_est_tvalid,
  output logic               m_est_tlast,
  input  logic               m_est_tready
);

  localparam int GRID_BITS    = 8 + 1 + 120;
  localparam int EST_BITS     = 8 + 1 + 64;
  localparam int STORE        = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(STORE - 1);

  function automatic logic [9:0] saturate(input logic [17:0] level);
    if (level[17:9] == {9{level[17]}}) begin
      return level[9:0];
    end else if (level[17]) begin
      return 10'h200;
    end else begin
      return 10'h1ff;
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Neighbour removal
  // -----------------------------------------------------------------------------

  // (16 Y + 8 - S) >>> 4 is split at bit 4 of S: with S = 16 Sh + Sl it equals
  // Y - Sh, less one when Sl is above 8. That is one adder, Y + ~Sh with a
  // carry-in of 1 unless Sl is above 8.
  logic [119:0] cleaned;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      for (int k = 0; k < 2; k++) begin
        logic [9:0]  sample;
        logic [20:0] sum;
        logic [17:0] level;
        sample = grid[20*p + 10*k +: 10];
        sum    = position_sum[42*p + 21*k +: 21];
        level  = {{8{sample[9]}}, sample} + ~{sum[20], sum[20:4]} + 18'(sum[3:0] <= 4'd8);
        cleaned[20*p + 10*k +: 10] = saturate(level);
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Stream buffers
  // -----------------------------------------------------------------------------

  logic [GRID_BITS-1:0] grid_beat;
  logic [EST_BITS-1:0]  est_beat;
  logic [1:0]           ready;
  logic [1:0]           valid;
  logic [1:0]           room;
  logic [1:0]           held;

  // TLAST is qualified by the valid so that the head register, which has no
  // reset, holds a known TLAST from the first cycles of reset on.
  assign grid_beat = {in_tuser, in_last && in_valid, cleaned};
  assign est_beat  = {in_tuser, in_last && in_valid, serving};
  assign ready     = {m_est_tready, m_grid_tready};

  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int WIDTH = s == 0 ? GRID_BITS : EST_BITS;

    logic [WIDTH-1:0]        beat;
    logic [WIDTH-1:0]        head;
    logic [WIDTH-1:0]        store [STORE];
    logic                    head_valid;
    logic [COUNT_BITS-1:0]   stored;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   reserved;
    logic [COUNT_BITS-1:0]   reserved_next;

    if (s == 0) begin : g_grid
      assign beat = grid_beat;
      assign {m_grid_tuser, m_grid_tlast, m_grid_tdata} = head;
    end else begin : g_est
      assign beat = est_beat;
      assign {m_est_tuser, m_est_tlast, m_est_tdata} = head;
    end

    // Head and store
    logic pop;
    logic head_free;
    logic bypass;
    logic push;
    logic refill;

    assign pop       = head_valid && ready[s];
    assign head_free = !head_valid || ready[s];
    assign bypass    = in_valid && head_free && stored == '0;
    assign push      = in_valid && !bypass;
    assign refill    = head_free && stored != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid    <= 1'b0;
        stored        <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        head_valid <= (head_valid && !ready[s]) || bypass || refill;
        stored     <= stored + COUNT_BITS'(push) - COUNT_BITS'(refill);
        if (push) begin
          write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
        end
        if (refill) begin
          read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
        end
      end
    end

    // TREADY arrives late, so it reaches only the head enable and the small
    // counters. Every arriving beat is written at the write pointer, which moves
    // only when the beat did not go straight to the head, and a free head
    // always loads.
    always_ff @(posedge data_clk) begin
      if (in_valid) begin
        store[write_pointer] <= beat;
      end
      if (head_free) begin
        head <= stored == '0 ? beat : store[read_pointer];
      end
    end

    // Credits
    assign reserved_next = reserved + COUNT_BITS'(issue) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
      if (reset) begin
        reserved <= '0;
      end else begin
        reserved <= reserved_next;
      end
    end

    assign valid[s] = head_valid;
    assign room[s]  = reserved_next < COUNT_BITS'(DEPTH);
    assign held[s]  = reserved != '0;
  end

  assign m_grid_tvalid = valid[0];
  assign m_est_tvalid  = valid[1];

  // A group is issued only while both buffers can take everything in flight,
  // so a stalled stream never blocks beats the other one has buffered.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b1;
    end else begin
      credit <= &room;
    end
  end

  assign busy = |held;

endmodule
