// =============================================================================
// crsic.sv  CRS interference canceller top level
// =============================================================================

module crsic
  import crsic_pkg::*;
#(
  parameter int NUM_CELLS   = 3,
  parameter int SCAN_CHAINS = 13
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  // Ingest
  input  logic [119:0]           s_axis_tdata,
  input  logic [7:0]             s_axis_tuser,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  // Cleaned grid
  output logic [119:0]           m_grid_tdata,
  output logic [7:0]             m_grid_tuser,
  output logic                   m_grid_tvalid,
  output logic                   m_grid_tlast,
  input  logic                   m_grid_tready,

  // Estimates
  output logic [63:0]            m_est_tdata,
  output logic [7:0]             m_est_tuser,
  output logic                   m_est_tvalid,
  output logic                   m_est_tlast,
  input  logic                   m_est_tready,

  // Registers
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int NUM_LANES = 2 * NUM_CELLS;
  localparam int LANE_BITS = 32 * NUM_LANES;
  localparam int TAG_WIDTH = 10;

  // Eleven beats a stream cover the credit loop from issue to acceptance (four
  // macro and register stages, five in the network, one in the buffer, one for
  // the credit), which keeps one beat a cycle leaving with both TREADYs high.
  // A change in the network's latency changes this depth one for one.
  localparam int OUTPUT_DEPTH = 11;

  // -----------------------------------------------------------------------------
  // Resets
  // -----------------------------------------------------------------------------

  logic port_reset;
  logic reset;
  logic apb_port_reset;
  logic apb_reset;

  crsic_reset_sync u_reset_sync_clk (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .port_reset (port_reset),
    .reset      (reset)
  );

  crsic_reset_sync u_reset_sync_apb (
    .clk        (apb_clk),
    .rst_n_in   (apb_rst_n),
    .port_reset (apb_port_reset),
    .reset      (apb_reset)
  );

  // -----------------------------------------------------------------------------
  // Unit clock gates
  // -----------------------------------------------------------------------------

  logic gate_pilot_seed;
  logic gate_pilot_gen;
  logic gate_cancel;
  logic gate_lane;
  logic gate_edge;
  logic gate_output;
  logic pilot_seed_clk;
  logic pilot_gen_clk;
  logic cancel_clk;
  logic lane_clk;
  logic edge_clk;
  logic output_clk;

  crsic_clock_gate u_gate_pilot_seed (
    .clk         (clk),
    .enable      (gate_pilot_seed),
    .test_enable (scan_en),
    .gated_clk   (pilot_seed_clk)
  );

  crsic_clock_gate u_gate_pilot_gen (
    .clk         (clk),
    .enable      (gate_pilot_gen),
    .test_enable (scan_en),
    .gated_clk   (pilot_gen_clk)
  );

  crsic_clock_gate u_gate_cancel (
    .clk         (clk),
    .enable      (gate_cancel),
    .test_enable (scan_en),
    .gated_clk   (cancel_clk)
  );

  crsic_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (gate_lane),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  crsic_clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (gate_edge),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  crsic_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (gate_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // -----------------------------------------------------------------------------
  // Registers and crossings
  // -----------------------------------------------------------------------------

  logic [CFG_WIDTH-1:0] shadow_cfg;
  logic                 apply_start;
  logic                 apply_pending;
  logic                 symbol_done_apb;
  logic                 frame_error_apb;
  logic                 symbol_error_apb;
  logic                 busy_apb;
  logic                 core_reset_apb;
  logic [CFG_WIDTH-1:0] staging_cfg;
  logic                 staging_new;
  logic                 event_symbol_done;
  logic                 event_frame_error;
  logic                 event_symbol_error;
  logic                 busy;

  crsic_apb_regs #(
    .NUM_CELLS (NUM_CELLS)
  ) u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_port_reset   (apb_port_reset),
    .apb_reset        (apb_reset),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .shadow_cfg       (shadow_cfg),
    .apply_start      (apply_start),
    .apply_pending    (apply_pending),
    .symbol_done_apb  (symbol_done_apb),
    .frame_error_apb  (frame_error_apb),
    .symbol_error_apb (symbol_error_apb),
    .busy_apb         (busy_apb),
    .core_reset_apb   (core_reset_apb)
  );

  crsic_config_cdc u_config_cdc (
    .apb_clk            (apb_clk),
    .apb_reset          (apb_reset),
    .shadow_cfg         (shadow_cfg),
    .apply_start        (apply_start),
    .apply_pending      (apply_pending),
    .symbol_done_apb    (symbol_done_apb),
    .frame_error_apb    (frame_error_apb),
    .symbol_error_apb   (symbol_error_apb),
    .busy_apb           (busy_apb),
    .core_reset_apb     (core_reset_apb),
    .clk                (clk),
    .reset              (reset),
    .staging_cfg        (staging_cfg),
    .staging_new        (staging_new),
    .event_symbol_done  (event_symbol_done),
    .event_frame_error  (event_frame_error),
    .event_symbol_error (event_symbol_error),
    .busy               (busy)
  );

  // -----------------------------------------------------------------------------
  // Ingest
  // -----------------------------------------------------------------------------

  logic                 grid_wr_en;
  logic                 grid_wr_bank;
  logic [7:0]           grid_wr_addr;
  logic [119:0]         grid_wr_data;
  logic                 next_valid;
  logic                 next_bank;
  logic [7:0]           next_tuser;
  logic [CFG_WIDTH-1:0] next_cfg;
  logic                 next_symbol_error;
  logic                 bank_done;
  logic                 ingest_busy;

  crsic_ingest u_ingest (
    .clk                (clk),
    .port_reset         (port_reset),
    .reset              (reset),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .staging_cfg        (staging_cfg),
    .staging_new        (staging_new),
    .grid_wr_en         (grid_wr_en),
    .grid_wr_bank       (grid_wr_bank),
    .grid_wr_addr       (grid_wr_addr),
    .grid_wr_data       (grid_wr_data),
    .next_valid         (next_valid),
    .next_bank          (next_bank),
    .next_tuser         (next_tuser),
    .next_cfg           (next_cfg),
    .next_symbol_error  (next_symbol_error),
    .bank_done          (bank_done),
    .event_frame_error  (event_frame_error),
    .event_symbol_error (event_symbol_error),
    .busy               (ingest_busy)
  );

  // -----------------------------------------------------------------------------
  // Memories
  // -----------------------------------------------------------------------------

  logic [1:0]   grid_ce;
  logic [15:0]  grid_addr;
  logic [255:0] grid_rdata;
  logic [5:0]   est_ce;
  logic [5:0]   est_we;
  logic [47:0]  est_addr;
  logic [255:0] est_wdata;
  logic [767:0] est_rdata;

  // Ingest writes the bank that the engine is not reading, so its port simply
  // takes over a grid macro whenever it addresses that bank.
  logic [1:0]   ingest_select;
  logic [127:0] grid_wdata;

  assign ingest_select[0] = grid_wr_en && !grid_wr_bank;
  assign ingest_select[1] = grid_wr_en && grid_wr_bank;
  assign grid_wdata       = {8'h00, grid_wr_data};

  // Spare bits of the grid words
  logic unused_grid_bits;

  assign unused_grid_bits = ^{grid_rdata[255:248], grid_rdata[127:120]};

  // Grid ping-pong
  crsic_sram u_sram_g0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ingest_select[0] || grid_ce[0]),
    .we          (ingest_select[0]),
    .addr        (ingest_select[0] ? grid_wr_addr : grid_addr[7:0]),
    .wdata       (grid_wdata),
    .rdata       (grid_rdata[127:0])
  );

  crsic_sram u_sram_g1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (ingest_select[1] || grid_ce[1]),
    .we          (ingest_select[1]),
    .addr        (ingest_select[1] ? grid_wr_addr : grid_addr[15:8]),
    .wdata       (grid_wdata),
    .rdata       (grid_rdata[255:128])
  );

  // Estimate pairs and forward scratch
  crsic_sram u_sram_ea0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (est_ce[0]),
    .we          (est_we[0]),
    .addr        (est_addr[7:0]),
    .wdata       (est_wdata[127:0]),
    .rdata       (est_rdata[127:0])
  );

  crsic_sram u_sram_ea1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (est_ce[1]),
    .we          (est_we[1]),
    .addr        (est_addr[15:8]),
    .wdata       (est_wdata[255:128]),
    .rdata       (est_rdata[255:128])
  );

  crsic_sram u_sram_eb0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (est_ce[2]),
    .we          (est_we[2]),
    .addr        (est_addr[23:16]),
    .wdata       (est_wdata[127:0]),
    .rdata       (est_rdata[383:256])
  );

  crsic_sram u_sram_eb1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (est_ce[3]),
    .we          (est_we[3]),
    .addr        (est_addr[31:24]),
    .wdata       (est_wdata[255:128]),
    .rdata       (est_rdata[511:384])
  );

  crsic_sram u_sram_fs0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (est_ce[4]),
    .we          (est_we[4]),
    .addr        (est_addr[39:32]),
    .wdata       (est_wdata[127:0]),
    .rdata       (est_rdata[639:512])
  );

  crsic_sram u_sram_fs1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (est_ce[5]),
    .we          (est_we[5]),
    .addr        (est_addr[47:40]),
    .wdata       (est_wdata[255:128]),
    .rdata       (est_rdata[767:640])
  );

  // -----------------------------------------------------------------------------
  // Sequencer
  // -----------------------------------------------------------------------------

  // Seeds and pilots
  logic                    seed_start;
  logic [4:0]              seed_slot;
  logic [2:0]              seed_symbol;
  logic [NUM_CELLS*9-1:0]  seed_cell_id;
  logic                    seed_done;
  logic [NUM_CELLS*31-1:0] x2_seed;
  logic [NUM_LANES*3-1:0]  lane_pos;
  logic                    pilot_rewind;
  logic                    pilot_advance;
  logic [NUM_CELLS*2-1:0]  pilot;

  // Network
  logic                   cancel_valid;
  logic [TAG_WIDTH-1:0]   cancel_tag;
  logic                   output_sweep;
  logic [119:0]           cancel_grid;
  logic [LANE_BITS-1:0]   cancel_prev;
  logic [NUM_CELLS*2-1:0] cancel_pilot;
  logic [NUM_LANES-1:0]   lane_active;
  logic                   cancel_out_valid;
  logic [TAG_WIDTH-1:0]   cancel_out_tag;
  logic [LANE_BITS-1:0]   despread;
  logic [6*2*21-1:0]      position_sum;
  logic [119:0]           grid_out;
  logic [63:0]            serving_out;

  // Lanes
  logic                   lane_valid;
  logic [TAG_WIDTH-1:0]   lane_tag;
  logic                   lane_backward;
  logic                   lane_first;
  logic [LANE_BITS-1:0]   lane_x;
  logic [LANE_BITS-1:0]   lane_prev;
  logic [2:0]             lane_shift;
  logic [8:0]             lane_damp;
  logic [NUM_LANES-1:0]   lane_out_valid;
  logic [TAG_WIDTH-1:0]   lane_out_tag [NUM_LANES];
  logic [LANE_BITS-1:0]   lane_value;

  // Output unit
  logic                   output_valid;
  logic                   output_last;
  logic                   output_issue;
  logic [7:0]             output_tuser;
  logic                   output_credit;
  logic                   output_busy;

  crsic_sequencer #(
    .NUM_CELLS (NUM_CELLS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_sequencer (
    .clk               (clk),
    .edge_clk          (edge_clk),
    .reset             (reset),
    .next_valid        (next_valid),
    .next_bank         (next_bank),
    .next_tuser        (next_tuser),
    .next_cfg          (next_cfg),
    .next_symbol_error (next_symbol_error),
    .bank_done         (bank_done),
    .ingest_busy       (ingest_busy),
    .busy              (busy),
    .event_symbol_done (event_symbol_done),
    .gate_pilot_seed   (gate_pilot_seed),
    .gate_pilot_gen    (gate_pilot_gen),
    .gate_cancel       (gate_cancel),
    .gate_lane         (gate_lane),
    .gate_edge         (gate_edge),
    .gate_output       (gate_output),
    .seed_start        (seed_start),
    .seed_slot         (seed_slot),
    .seed_symbol       (seed_symbol),
    .seed_cell_id      (seed_cell_id),
    .seed_done         (seed_done),
    .pilot_rewind      (pilot_rewind),
    .pilot_advance     (pilot_advance),
    .pilot             (pilot),
    .grid_ce           (grid_ce),
    .grid_addr         (grid_addr),
    .grid_rdata        ({grid_rdata[247:128], grid_rdata[119:0]}),
    .est_ce            (est_ce),
    .est_we            (est_we),
    .est_addr          (est_addr),
    .est_wdata         (est_wdata),
    .est_rdata         (est_rdata),
    .cancel_valid      (cancel_valid),
    .cancel_tag        (cancel_tag),
    .output_sweep      (output_sweep),
    .cancel_grid       (cancel_grid),
    .cancel_prev       (cancel_prev),
    .cancel_pilot      (cancel_pilot),
    .lane_active       (lane_active),
    .cancel_out_valid  (cancel_out_valid),
    .cancel_out_tag    (cancel_out_tag),
    .despread          (despread),
    .lane_valid        (lane_valid),
    .lane_tag          (lane_tag),
    .lane_backward     (lane_backward),
    .lane_first        (lane_first),
    .lane_x            (lane_x),
    .lane_prev         (lane_prev),
    .lane_shift        (lane_shift),
    .lane_damp         (lane_damp),
    .lane_out_valid    (lane_out_valid[0]),
    .lane_out_tag      (lane_out_tag[0]),
    .lane_value        (lane_value),
    .output_valid      (output_valid),
    .output_last       (output_last),
    .output_issue      (output_issue),
    .output_tuser      (output_tuser),
    .output_credit     (output_credit),
    .output_busy       (output_busy)
  );

  // -----------------------------------------------------------------------------
  // Seeds and pilot generators
  // -----------------------------------------------------------------------------

  crsic_pilot_seed #(
    .NUM_CELLS (NUM_CELLS)
  ) u_pilot_seed (
    .clk      (pilot_seed_clk),
    .reset    (reset),
    .start    (seed_start),
    .slot     (seed_slot),
    .symbol   (seed_symbol),
    .cell_id  (seed_cell_id),
    .done     (seed_done),
    .x2_seed  (x2_seed),
    .lane_pos (lane_pos)
  );

  for (genvar c = 0; c < NUM_CELLS; c++) begin : g_cell
    crsic_pilot_gen u_pilot_gen (
      .clk     (pilot_gen_clk),
      .rewind  (pilot_rewind),
      .advance (pilot_advance),
      .x2_seed (x2_seed[31*c +: 31]),
      .pilot   (pilot[2*c +: 2])
    );
  end

  // -----------------------------------------------------------------------------
  // Cancellation network
  // -----------------------------------------------------------------------------

  crsic_cancel #(
    .NUM_CELLS (NUM_CELLS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cancel (
    .clk          (cancel_clk),
    .in_valid     (cancel_valid),
    .in_tag       (cancel_tag),
    .output_sweep (output_sweep),
    .grid         (cancel_grid),
    .prev         (cancel_prev),
    .pilot        (cancel_pilot),
    .lane_pos     (lane_pos),
    .lane_active  (lane_active),
    .out_valid    (cancel_out_valid),
    .out_tag      (cancel_out_tag),
    .despread     (despread),
    .position_sum (position_sum),
    .grid_out     (grid_out),
    .serving_out  (serving_out)
  );

  // -----------------------------------------------------------------------------
  // Lanes
  // -----------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    crsic_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk       (lane_clk),
      .in_valid  (lane_valid),
      .in_tag    (lane_tag),
      .backward  (lane_backward),
      .first     (lane_first),
      .x         (lane_x[32*i +: 32]),
      .prev      (lane_prev[32*i +: 32]),
      .shift     (lane_shift),
      .damp      (lane_damp),
      .active    (lane_active[i]),
      .out_valid (lane_out_valid[i]),
      .out_tag   (lane_out_tag[i]),
      .value     (lane_value[32*i +: 32])
    );
  end

  // Every lane has the same latency, so lane 0 times the write-back for all.
  logic unused_lane_timing;

  always_comb begin
    unused_lane_timing = ^lane_out_valid[NUM_LANES-1:1];
    for (int i = 1; i < NUM_LANES; i++) begin
      unused_lane_timing = unused_lane_timing ^ (^lane_out_tag[i]);
    end
  end

  // -----------------------------------------------------------------------------
  // Output unit
  // -----------------------------------------------------------------------------

  crsic_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk           (clk),
    .data_clk      (output_clk),
    .reset         (reset),
    .issue         (output_issue),
    .credit        (output_credit),
    .busy          (output_busy),
    .in_valid      (output_valid),
    .in_last       (output_last),
    .in_tuser      (output_tuser),
    .position_sum  (position_sum),
    .grid          (grid_out),
    .serving       (serving_out),
    .m_grid_tdata  (m_grid_tdata),
    .m_grid_tuser  (m_grid_tuser),
    .m_grid_tvalid (m_grid_tvalid),
    .m_grid_tlast  (m_grid_tlast),
    .m_grid_tready (m_grid_tready),
    .m_est_tdata   (m_est_tdata),
    .m_est_tuser   (m_est_tuser),
    .m_est_tvalid  (m_est_tvalid),
    .m_est_tlast   (m_est_tlast),
    .m_est_tready  (m_est_tready)
  );

  // -----------------------------------------------------------------------------
  // Scan
  // -----------------------------------------------------------------------------

  // Chains are stitched after placement, so the RTL only reserves the ports.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
