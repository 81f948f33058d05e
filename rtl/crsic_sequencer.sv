// =============================================================================
// crsic_sequencer.sv  Sweep schedule, memory ports and unit enables
// =============================================================================

module crsic_sequencer
  import crsic_pkg::*;
#(
  parameter int NUM_CELLS = 4,
  parameter int TAG_WIDTH = 10
) (
  input  logic                     clk,
  input  logic                     edge_clk,
  input  logic                     reset,

  // Ingest
  input  logic                     next_valid,
  input  logic                     next_bank,
  input  logic [7:0]               next_tuser,
  input  logic [CFG_WIDTH-1:0]     next_cfg,
  input  logic                     next_symbol_error,
  output logic                     bank_done,
  input  logic                     ingest_busy,

  // Status
  output logic                     busy,
  output logic                     event_symbol_done,

  // Clock gate enables
  output logic                     gate_pilot_seed,
  output logic                     gate_pilot_gen,
  output logic                     gate_cancel,
  output logic                     gate_lane,
  output logic                     gate_edge,
  output logic                     gate_output,

  // Seeds and pilot generators
  output logic                     seed_start,
  output logic [4:0]               seed_slot,
  output logic [2:0]               seed_symbol,
  output logic [NUM_CELLS*9-1:0]   seed_cell_id,
  input  logic                     seed_done,
  output logic                     pilot_rewind,
  output logic                     pilot_advance,
  input  logic [NUM_CELLS*2-1:0]   pilot,

  // Grid macros G0, G1
  output logic [1:0]               grid_ce,
  output logic [15:0]              grid_addr,
  input  logic [239:0]             grid_rdata,

  // Estimate macros EA0, EA1, EB0, EB1, FS0, FS1
  output logic [5:0]               est_ce,
  output logic [5:0]               est_we,
  output logic [47:0]              est_addr,
  output logic [255:0]             est_wdata,
  input  logic [767:0]             est_rdata,

  // Cancellation network
  output logic                     cancel_valid,
  output logic [TAG_WIDTH-1:0]     cancel_tag,
  output logic                     output_sweep,
  output logic [119:0]             cancel_grid,
  output logic [NUM_CELLS*64-1:0]  cancel_prev,
  output logic [NUM_CELLS*2-1:0]   cancel_pilot,
  output logic [NUM_CELLS*2-1:0]   lane_active,
  input  logic                     cancel_out_valid,
  input  logic [TAG_WIDTH-1:0]     cancel_out_tag,
  input  logic [NUM_CELLS*64-1:0]  despread,

  // Lanes
  output logic                     lane_valid,
  output logic [TAG_WIDTH-1:0]     lane_tag,
  output logic                     lane_backward,
  output logic                     lane_first,
  output logic [NUM_CELLS*64-1:0]  lane_x,
  output logic [NUM_CELLS*64-1:0]  lane_prev,
  output logic [2:0]               lane_shift,
  output logic [8:0]               lane_damp,
  input  logic                     lane_out_valid,
  input  logic [TAG_WIDTH-1:0]     lane_out_tag,
  input  logic [NUM_CELLS*64-1:0]  lane_value,

  // Output unit
  output logic                     output_valid,
  output logic                     output_last,
  output logic                     output_issue,
  output logic [7:0]               output_tuser,
  input  logic                     output_credit,
  input  logic                     output_busy
);

  localparam int NUM_LANES = 2 * NUM_CELLS;
  localparam int LANE_BITS = 32 * NUM_LANES;

  // Tag fields
  localparam int TAG_FIRST = 8;
  localparam int TAG_LAST  = 9;

  localparam logic [7:0] LAST_GROUP   = 8'd199;
  localparam logic [4:0] FLUSH_CYCLES = 5'd31;

  // Phases
  localparam logic [2:0] PHASE_FLUSH = 3'd0;
  localparam logic [2:0] PHASE_IDLE  = 3'd1;
  localparam logic [2:0] PHASE_SEED  = 3'd2;
  localparam logic [2:0] PHASE_SWEEP = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;

  // Estimate macro order
  localparam int PAIR_A  = 0;
  localparam int PAIR_B  = 2;
  localparam int SCRATCH = 4;

  // -----------------------------------------------------------------------------
  // Symbol context
  // -----------------------------------------------------------------------------

  logic [2:0] phase;
  logic       start;

  assign start = phase == PHASE_IDLE && next_valid;

  logic                   symbol_bank;
  logic                   symbol_error;
  logic [2:0]             symbol_passes;
  logic [7:0]             symbol_tuser;
  logic [2:0]             symbol_shift;
  logic [35:0]            symbol_damp;
  logic [NUM_CELLS*9-1:0] symbol_cell_id;
  logic [NUM_LANES-1:0]   symbol_active;
  logic [NUM_LANES-1:0]   next_active;

  // Lanes with a port
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      next_active[i] = !next_symbol_error && next_cfg[CFG_CELL_PORTS + 2*(i/2) +: 2] > 2'(i % 2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_bank   <= 1'b0;
      symbol_error  <= 1'b0;
      symbol_passes <= 3'd1;
    end else if (start) begin
      symbol_bank   <= next_bank;
      symbol_error  <= next_symbol_error;
      symbol_passes <= next_cfg[CFG_PASSES +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_tuser   <= next_tuser;
      symbol_shift   <= next_cfg[CFG_SHIFT +: 3];
      symbol_damp    <= next_cfg[CFG_DAMP +: 36];
      symbol_cell_id <= next_cfg[CFG_CELL_ID +: NUM_CELLS*9];
      symbol_active  <= next_active;
    end
  end

  assign seed_slot    = symbol_tuser[4:0];
  assign seed_symbol  = symbol_tuser[7:5];
  assign seed_cell_id = symbol_cell_id;
  assign lane_active  = symbol_active;
  assign lane_shift   = symbol_shift;
  assign output_tuser = symbol_tuser;

  // -----------------------------------------------------------------------------
  // Sweep schedule
  // -----------------------------------------------------------------------------

  logic       sweep_forward;
  logic       sweep_backward;
  logic       sweep_output;
  logic [2:0] pass;
  logic [7:0] group;
  logic       issue;
  logic       at_first;
  logic       at_last;
  logic       last_issue;

  assign issue      = phase == PHASE_SWEEP && (!sweep_output || output_credit);
  assign at_first   = sweep_backward ? group == LAST_GROUP : group == 8'd0;
  assign at_last    = sweep_backward ? group == 8'd0 : group == LAST_GROUP;
  assign last_issue = issue && at_last;

  // Sweep transitions
  logic seeded;
  logic forward_drained;
  logic backward_drained;
  logic output_drained;
  logic begin_forward;
  logic begin_backward;
  logic begin_output;
  logic begin_sweep;
  logic more_passes;

  assign seeded           = phase == PHASE_SEED && seed_done;
  assign forward_drained  = phase == PHASE_DRAIN && sweep_forward && lane_out_valid && lane_out_tag[TAG_LAST];
  assign backward_drained = phase == PHASE_DRAIN && sweep_backward && lane_out_valid && lane_out_tag[TAG_LAST];
  assign output_drained   = phase == PHASE_DRAIN && output_valid && output_last;
  assign more_passes      = pass < symbol_passes;

  assign begin_forward  = (seeded && !symbol_error) || (backward_drained && more_passes);
  assign begin_backward = forward_drained;
  assign begin_output   = (seeded && symbol_error) || (backward_drained && !more_passes);
  assign begin_sweep    = begin_forward || begin_backward || begin_output;

  // Phase
  logic [4:0] flush_count;
  logic [2:0] phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_FLUSH:  if (flush_count == FLUSH_CYCLES) phase_next = PHASE_IDLE;
      PHASE_IDLE:   if (start) phase_next = PHASE_SEED;
      PHASE_SEED:   if (seeded) phase_next = PHASE_SWEEP;
      PHASE_SWEEP:  if (last_issue) phase_next = PHASE_DRAIN;
      PHASE_DRAIN: begin
        if (begin_sweep) begin
          phase_next = PHASE_SWEEP;
        end else if (output_drained) begin
          phase_next = PHASE_IDLE;
        end
      end
      default:      phase_next = PHASE_FLUSH;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= PHASE_FLUSH;
      flush_count <= '0;
    end else begin
      phase       <= phase_next;
      flush_count <= flush_count + 5'(phase == PHASE_FLUSH);
    end
  end

  // Pass and sweep kind
  logic [2:0] pass_next;
  logic       forward_next;
  logic       backward_next;
  logic       output_next;

  always_comb begin
    pass_next = pass;
    if (seeded) begin
      pass_next = 3'd1;
    end else if (begin_forward) begin
      pass_next = pass + 3'd1;
    end
  end

  always_comb begin
    forward_next  = sweep_forward;
    backward_next = sweep_backward;
    output_next   = sweep_output;
    if (begin_sweep) begin
      forward_next  = begin_forward;
      backward_next = begin_backward;
      output_next   = begin_output;
    end else if (output_drained) begin
      forward_next  = 1'b0;
      backward_next = 1'b0;
      output_next   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_forward  <= 1'b0;
      sweep_backward <= 1'b0;
      sweep_output   <= 1'b0;
      pass           <= 3'd1;
      group          <= '0;
    end else begin
      sweep_forward  <= forward_next;
      sweep_backward <= backward_next;
      sweep_output   <= output_next;
      pass           <= pass_next;
      if (begin_sweep) begin
        group <= begin_backward ? LAST_GROUP : 8'd0;
      end else if (issue) begin
        group <= sweep_backward ? group - 8'd1 : group + 8'd1;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Memory roles
  // -----------------------------------------------------------------------------

  // Pass n writes pair A when n is odd and reads P from the other pair. The
  // output sweep reads the pair of the last pass, or nothing for a symbol error.
  logic zero_prev_next;
  logic pair_b_next;

  assign zero_prev_next = begin_output ? symbol_error : pass_next == 3'd1;
  assign pair_b_next    = begin_output ? !pass[0] : pass_next[0];

  logic       read_grid;
  logic       read_scratch;
  logic       read_pair_a;
  logic       read_pair_b;
  logic       zero_prev;
  logic       write_scratch;
  logic       write_pair_a;
  logic       write_pair_b;
  logic [8:0] damp;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_grid     <= 1'b0;
      read_scratch  <= 1'b0;
      read_pair_a   <= 1'b0;
      read_pair_b   <= 1'b0;
      zero_prev     <= 1'b1;
      write_scratch <= 1'b0;
      write_pair_a  <= 1'b0;
      write_pair_b  <= 1'b0;
    end else if (begin_sweep) begin
      read_grid     <= begin_forward || begin_output;
      read_scratch  <= begin_backward;
      read_pair_a   <= !zero_prev_next && !pair_b_next;
      read_pair_b   <= !zero_prev_next && pair_b_next;
      zero_prev     <= zero_prev_next;
      write_scratch <= begin_forward;
      write_pair_a  <= begin_backward && pass_next[0];
      write_pair_b  <= begin_backward && !pass_next[0];
    end
  end

  // Damping of the pass
  always_ff @(posedge clk) begin
    if (begin_sweep) begin
      case (pass_next)
        3'd2:    damp <= symbol_damp[9 +: 9];
        3'd3:    damp <= symbol_damp[18 +: 9];
        3'd4:    damp <= symbol_damp[27 +: 9];
        default: damp <= symbol_damp[0 +: 9];
      endcase
    end
  end

  assign lane_damp = damp;

  // -----------------------------------------------------------------------------
  // Macro ports
  // -----------------------------------------------------------------------------

  logic       write_back;
  logic [5:0] est_read;
  logic [5:0] est_write;
  logic [1:0] grid_read;

  assign write_back = lane_out_valid && (sweep_forward || sweep_backward);

  // Reads and writes per macro
  assign est_read[PAIR_A +: 2]   = {2{issue && read_pair_a}};
  assign est_read[PAIR_B +: 2]   = {2{issue && read_pair_b}};
  assign est_read[SCRATCH +: 2]  = {2{issue && read_scratch}};
  assign est_write[PAIR_A +: 2]  = {2{write_back && write_pair_a}};
  assign est_write[PAIR_B +: 2]  = {2{write_back && write_pair_b}};
  assign est_write[SCRATCH +: 2] = {2{write_back && write_scratch}};
  assign grid_read[0]            = issue && read_grid && !symbol_bank;
  assign grid_read[1]            = issue && read_grid && symbol_bank;

  // Port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      grid_ce   <= '0;
      grid_addr <= '0;
      est_ce    <= '0;
      est_we    <= '0;
      est_addr  <= '0;
    end else begin
      grid_ce <= grid_read;
      est_ce  <= est_read | est_write;
      est_we  <= est_write;
      for (int b = 0; b < 2; b++) begin
        if (grid_read[b]) begin
          grid_addr[8*b +: 8] <= group;
        end
      end
      for (int e = 0; e < 6; e++) begin
        if (est_write[e]) begin
          est_addr[8*e +: 8] <= lane_out_tag[7:0];
        end else if (est_read[e]) begin
          est_addr[8*e +: 8] <= group;
        end
      end
    end
  end

  // Write data
  always_ff @(posedge edge_clk) begin
    if (write_back) begin
      est_wdata <= 256'(lane_value);
    end
  end

  // -----------------------------------------------------------------------------
  // Read pipeline control
  // -----------------------------------------------------------------------------

  logic                 issue_valid;
  logic                 read_valid;
  logic                 edge_valid;
  logic                 stage_cancel_valid;
  logic                 stage_lane_valid;
  logic [TAG_WIDTH-1:0] issue_tag;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [TAG_WIDTH-1:0] edge_tag;
  logic [TAG_WIDTH-1:0] stage_tag;
  logic [1:0]           grid_loaded;
  logic [5:0]           est_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid        <= 1'b0;
      read_valid         <= 1'b0;
      edge_valid         <= 1'b0;
      stage_cancel_valid <= 1'b0;
      stage_lane_valid   <= 1'b0;
      grid_loaded        <= '0;
      est_loaded         <= '0;
    end else begin
      issue_valid        <= issue;
      read_valid         <= issue_valid;
      edge_valid         <= read_valid;
      stage_cancel_valid <= edge_valid && !sweep_backward;
      stage_lane_valid   <= edge_valid && sweep_backward;
      grid_loaded        <= grid_ce;
      est_loaded         <= est_ce & ~est_we;
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_tag <= TAG_WIDTH'({at_last, at_first, group});
    end
    if (issue_valid) begin
      read_tag <= issue_tag;
    end
    if (read_valid) begin
      edge_tag <= read_tag;
    end
    if (edge_valid) begin
      stage_tag <= edge_tag;
    end
  end

  // The grid bank goes back to ingest once its last word sits in the edge
  // register, because the next access to the macro overwrites the read data.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_done <= 1'b0;
    end else begin
      bank_done <= read_valid && read_tag[TAG_LAST] && sweep_output;
    end
  end

  // -----------------------------------------------------------------------------
  // Edge and stage registers
  // -----------------------------------------------------------------------------

  logic [119:0]           grid_edge [2];
  logic [127:0]           est_edge [6];
  logic [NUM_CELLS*2-1:0] pilot_issue;
  logic [NUM_CELLS*2-1:0] pilot_read;
  logic [NUM_CELLS*2-1:0] pilot_edge;
  logic [NUM_CELLS*2-1:0] pilot_stage;

  always_ff @(posedge edge_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (grid_loaded[b]) begin
        grid_edge[b] <= grid_rdata[120*b +: 120];
      end
    end
    for (int e = 0; e < 6; e++) begin
      if (est_loaded[e]) begin
        est_edge[e] <= est_rdata[128*e +: 128];
      end
    end
  end

  // Pilots alongside the reads
  always_ff @(posedge edge_clk) begin
    if (issue) begin
      pilot_issue <= pilot;
    end
    if (issue_valid) begin
      pilot_read <= pilot_issue;
    end
    if (read_valid) begin
      pilot_edge <= pilot_read;
    end
    if (edge_valid) begin
      pilot_stage <= pilot_edge;
    end
  end

  logic [255:0]         pair_a_word;
  logic [255:0]         pair_b_word;
  logic [255:0]         scratch_word;
  logic [119:0]         stage_grid;
  logic [LANE_BITS-1:0] stage_pair;
  logic [LANE_BITS-1:0] stage_scratch;

  // Stage selection
  assign pair_a_word  = {est_edge[PAIR_A + 1], est_edge[PAIR_A]};
  assign pair_b_word  = {est_edge[PAIR_B + 1], est_edge[PAIR_B]};
  assign scratch_word = {est_edge[SCRATCH + 1], est_edge[SCRATCH]};

  if (LANE_BITS < 256) begin : g_spare_lanes
    logic unused_spare_lanes;

    assign unused_spare_lanes = ^{pair_a_word[255:LANE_BITS], pair_b_word[255:LANE_BITS], scratch_word[255:LANE_BITS]};
  end

  always_ff @(posedge edge_clk) begin
    if (edge_valid) begin
      if (read_grid) begin
        stage_grid <= grid_edge[symbol_bank];
      end
      if (read_scratch) begin
        stage_scratch <= scratch_word[LANE_BITS-1:0];
      end
      if (zero_prev) begin
        stage_pair <= '0;
      end else if (read_pair_b) begin
        stage_pair <= pair_b_word[LANE_BITS-1:0];
      end else begin
        stage_pair <= pair_a_word[LANE_BITS-1:0];
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Network and lane inputs
  // -----------------------------------------------------------------------------

  // Network
  assign cancel_valid = stage_cancel_valid;
  assign cancel_tag   = stage_tag;
  assign cancel_grid  = stage_grid;
  assign cancel_prev  = stage_pair;
  assign cancel_pilot = pilot_stage;
  assign output_sweep = sweep_output;

  // Lane inputs
  assign lane_valid = stage_lane_valid || (cancel_out_valid && sweep_forward);
  assign lane_tag   = sweep_backward ? stage_tag : cancel_out_tag;
  assign lane_first = lane_tag[TAG_FIRST];
  assign lane_x     = sweep_backward ? stage_scratch : despread;
  assign lane_prev  = stage_pair;

  // The lanes switch to backward only once the forward sweep's last groups
  // have left their pipeline, since the output valid follows that input.
  logic backward;

  always_ff @(posedge clk) begin
    if (reset) begin
      backward <= 1'b0;
    end else begin
      backward <= sweep_backward && (backward || stage_lane_valid);
    end
  end

  assign lane_backward = backward;

  // -----------------------------------------------------------------------------
  // Seeds, pilots and output unit
  // -----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      seed_start <= 1'b0;
    end else begin
      seed_start <= start;
    end
  end

  // Generators are rewound as soon as their next ascending sweep is known, so
  // group 0 is on their outputs by the first issue.
  assign pilot_rewind  = seeded || forward_drained;
  assign pilot_advance = issue && !sweep_backward;

  assign output_valid = cancel_out_valid && sweep_output;
  assign output_last  = cancel_out_tag[TAG_LAST];
  assign output_issue = issue && sweep_output;

  // -----------------------------------------------------------------------------
  // Status and events
  // -----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      busy              <= 1'b0;
      event_symbol_done <= 1'b0;
    end else begin
      busy              <= (phase != PHASE_FLUSH && phase != PHASE_IDLE) || ingest_busy || output_busy;
      event_symbol_done <= output_drained;
    end
  end

  // -----------------------------------------------------------------------------
  // Clock gate enables
  // -----------------------------------------------------------------------------

  // Every gate stays open through reset and the flush that follows it, so the
  // valid pipelines inside the gated units empty before they first stop.
  logic flushing_next;
  logic seeding_next;
  logic symbol_next;
  logic sweeping_next;

  assign flushing_next = phase_next == PHASE_FLUSH;
  assign seeding_next  = phase_next == PHASE_SEED || phase == PHASE_SEED;
  assign symbol_next   = phase_next != PHASE_FLUSH && phase_next != PHASE_IDLE;
  assign sweeping_next = phase_next == PHASE_SWEEP || phase_next == PHASE_DRAIN;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_pilot_seed <= 1'b1;
      gate_pilot_gen  <= 1'b1;
      gate_cancel     <= 1'b1;
      gate_lane       <= 1'b1;
      gate_edge       <= 1'b1;
      gate_output     <= 1'b1;
    end else begin
      gate_pilot_seed <= flushing_next || seeding_next;
      gate_pilot_gen  <= flushing_next || symbol_next;
      gate_cancel     <= flushing_next || (sweeping_next && (forward_next || output_next));
      gate_lane       <= flushing_next || (sweeping_next && (forward_next || backward_next));
      gate_edge       <= flushing_next || sweeping_next;
      gate_output     <= flushing_next || output_busy || output_issue;
    end
  end

endmodule
