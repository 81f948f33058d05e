// =============================================================================
// crsic_tb.sv  Self-checking top-level testbench of the CRSIC block
// =============================================================================

module crsic_tb;

  // Suites, RECORD_COUNT and NUM_CELLS of the vectors
  `include "crsic_suites.svh"

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int GROUPS         = 200;
  localparam int INPUT_STRIDE   = 256;
  localparam int MAX_RECORDS    = 128;
  localparam int MAX_SYMBOLS    = 256;
  localparam int NO_TLAST       = 511;
  localparam int NO_RECORD      = -1;

  // Output buffer depth K, the largest lead of one stream over the other
  localparam int LEAD_BEATS     = 11;

  localparam int LATENCY_LIMIT  = 2100;
  localparam int IDLE_CYCLES    = 4000;
  localparam int SILENCE_CYCLES = 2400;
  localparam int MAX_FAILURES   = 20;
  localparam int WATCHDOG_US    = 200;

  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_PHASE_NS  = 1.733;

  // Register offsets
  localparam logic [11:0] REG_CTRL    = 12'h000;
  localparam logic [11:0] REG_STATUS  = 12'h004;
  localparam logic [11:0] REG_SWEEP   = 12'h008;
  localparam logic [11:0] REG_DAMP12  = 12'h00C;
  localparam logic [11:0] REG_DAMP34  = 12'h010;
  localparam logic [11:0] REG_CELL0   = 12'h020;
  localparam logic [11:0] REG_SYMBOLS = 12'h030;

  localparam logic [11:0] UNMAPPED [24] = '{
    12'h014, 12'h018, 12'h01c, 12'h034, 12'h038, 12'h03c, 12'h040, 12'h080,
    12'h100, 12'h400, 12'h800, 12'hffc, 12'h001, 12'h002, 12'h003, 12'h005,
    12'h006, 12'h00b, 12'h00d, 12'h012, 12'h021, 12'h026, 12'h02f, 12'h031
  };

  // STATUS bits
  localparam int ST_BUSY        = 0;
  localparam int ST_PENDING     = 1;
  localparam int ST_CORE_RESET  = 2;
  localparam int ST_FRAME_ERR   = 8;
  localparam int ST_SYMBOL_ERR  = 9;

  // Register reset values
  localparam logic [31:0] RESET_CTRL   = 32'h0000_0000;
  localparam logic [31:0] RESET_SWEEP  = 32'h0000_0201;
  localparam logic [31:0] RESET_DAMP   = 32'h0100_0100;
  localparam logic [31:0] RESET_CELL0  = 32'h0002_0000;
  localparam logic [31:0] RESET_CELLN  = 32'h0000_0000;

  // Configuration word
  localparam int CFG_WIDTH      = 87;
  localparam int CFG_ENABLE     = 0;
  localparam int CFG_PASSES     = 1;
  localparam int CFG_SHIFT      = 4;
  localparam int CFG_DAMP       = 7;
  localparam int CFG_CELL_ID    = 43;
  localparam int CFG_CELL_PORTS = 79;

  localparam logic [CFG_WIDTH-1:0] CFG_DEFAULT = {
    2'd0, 2'd0, 2'd0, 2'd2,
    9'd0, 9'd0, 9'd0, 9'd0,
    9'd256, 9'd256, 9'd256, 9'd256,
    3'd2, 3'd1, 1'b0
  };

  // Output consumer modes
  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_HOLD     = 2;

  localparam int GRID           = 0;
  localparam int EST            = 1;

  // Fill patterns that mark words the vector files did not provide
  localparam logic [255:0] EMPTY_RECORD = {256{1'b1}};
  localparam logic [119:0] EMPTY_GRID   = 120'h5eed_0c0f_fee5_eed0_c0ff_ee5e_ed0c_0f;
  localparam logic [63:0]  EMPTY_EST    = 64'h5eed_0c0f_fee5_eed0;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         apb_clk       = 1'b0;
  logic         apb_rst_n     = 1'b0;

  logic [119:0] s_axis_tdata  = '0;
  logic [7:0]   s_axis_tuser  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  wire          s_axis_tready;

  wire  [119:0] m_grid_tdata;
  wire  [7:0]   m_grid_tuser;
  wire          m_grid_tvalid;
  wire          m_grid_tlast;
  logic         m_grid_tready = 1'b0;

  wire  [63:0]  m_est_tdata;
  wire  [7:0]   m_est_tuser;
  wire          m_est_tvalid;
  wire          m_est_tlast;
  logic         m_est_tready  = 1'b0;

  logic [11:0]  apb_paddr     = '0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [31:0]  apb_pwdata    = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  crsic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_grid_tdata  (m_grid_tdata),
    .m_grid_tuser  (m_grid_tuser),
    .m_grid_tvalid (m_grid_tvalid),
    .m_grid_tlast  (m_grid_tlast),
    .m_grid_tready (m_grid_tready),
    .m_est_tdata   (m_est_tdata),
    .m_est_tuser   (m_est_tuser),
    .m_est_tvalid  (m_est_tvalid),
    .m_est_tlast   (m_est_tlast),
    .m_est_tready  (m_est_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  longint cycle = 0;

  function automatic int clock_period_ps();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      return $rtoi(period_ns * 1000.0 + 0.5);
    return 941;
  endfunction

  int period_ps = clock_period_ps();

  initial begin : compute_clock
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // The odd phase keeps the two clock edges from lining up in a fixed pattern
  initial begin : register_clock
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int failures = 0;
  bit stopping = 1'b0;

  // $finish takes effect at the end of the time step, so later reports are
  // dropped to keep the summary last
  function automatic void fail(input string message);
    if (stopping)
      return;
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      stopping = 1'b1;
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    if (stopping)
      return;
    fail(message);
    $display("BENCH FAIL: run abandoned with %0d failures", failures);
    stopping = 1'b1;
    $finish;
  endfunction

  initial begin : watchdog
    int limit_us;
    limit_us = WATCHDOG_US;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fatal($sformatf("watchdog expired after %0d us", limit_us));
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [255:0] records   [MAX_RECORDS];
  logic [119:0] input_mem [MAX_RECORDS * INPUT_STRIDE];
  logic [119:0] grid_mem  [MAX_RECORDS * GROUPS];
  logic [63:0]  est_mem   [MAX_RECORDS * GROUPS];

  function automatic logic [CFG_WIDTH-1:0] rec_cfg(input int r);
    return records[r][86:0];
  endfunction

  function automatic logic [7:0] rec_tuser(input int r);
    return records[r][94:87];
  endfunction

  function automatic int rec_beats(input int r);
    return int'(records[r][103:95]);
  endfunction

  function automatic int rec_last(input int r);
    return int'(records[r][112:104]);
  endfunction

  function automatic bit rec_stored(input int r);
    return records[r][113];
  endfunction

  function automatic bit rec_frame_error(input int r);
    return records[r][114];
  endfunction

  function automatic bit rec_symbol_error(input int r);
    return records[r][115];
  endfunction

  function automatic bit rec_enable(input int r);
    return records[r][CFG_ENABLE];
  endfunction

  function automatic int cfg_passes(input logic [CFG_WIDTH-1:0] cfg);
    return int'(cfg[CFG_PASSES +: 3]);
  endfunction

  function automatic bit cfg_valid(input logic [CFG_WIDTH-1:0] cfg);
    bit ok;
    ok = cfg[CFG_PASSES +: 3] inside {[1:4]} && cfg[CFG_SHIFT +: 3] inside {[1:4]};
    for (int n = 0; n < 4; n++)
      ok = ok && cfg[CFG_DAMP + 9 * n +: 9] <= 9'd256;
    for (int c = 0; c < 4; c++) begin
      ok = ok && cfg[CFG_CELL_ID + 9 * c +: 9] <= 9'd503;
      ok = ok && cfg[CFG_CELL_PORTS + 2 * c +: 2] <= 2'd2;
    end
    return ok && cfg[CFG_CELL_PORTS +: 2] != 2'd0;
  endfunction

  task automatic load_vectors();
    foreach (records[i])   records[i]   = EMPTY_RECORD;
    foreach (input_mem[i]) input_mem[i] = '0;
    foreach (grid_mem[i])  grid_mem[i]  = EMPTY_GRID;
    foreach (est_mem[i])   est_mem[i]   = EMPTY_EST;

    $readmemh("tests/cases/records.hex", records);
    $readmemh("tests/cases/input.hex", input_mem);
    $readmemh("tests/cases/grid.hex", grid_mem);
    $readmemh("tests/cases/est.hex", est_mem);

    // Record sanity
    if (RECORD_COUNT < 1 || RECORD_COUNT > MAX_RECORDS)
      fatal($sformatf("RECORD_COUNT %0d out of range", RECORD_COUNT));
    for (int r = 0; r < RECORD_COUNT; r++) begin
      if (records[r] === EMPTY_RECORD)
        fatal($sformatf("record %0d missing from records.hex", r));
      if (records[r][255:116] != '0 || rec_beats(r) < 1 || rec_beats(r) > INPUT_STRIDE
          || (rec_last(r) != NO_TLAST && rec_last(r) >= rec_beats(r)))
        fatal($sformatf("record %0d malformed: %064h", r, records[r]));
      if (rec_enable(r) && !cfg_valid(rec_cfg(r)))
        fatal($sformatf("record %0d has a configuration out of range", r));
      for (int c = NUM_CELLS; c < 4; c++)
        if (records[r][CFG_CELL_PORTS + 2 * c +: 2] != 2'd0)
          fatal($sformatf("record %0d tracks cell %0d of a %0d-cell design", r, c, NUM_CELLS));
      if (rec_stored(r) && (grid_mem[r * GROUPS] === EMPTY_GRID
          || grid_mem[r * GROUPS + GROUPS - 1] === EMPTY_GRID
          || est_mem[r * GROUPS] === EMPTY_EST || est_mem[r * GROUPS + GROUPS - 1] === EMPTY_EST))
        fatal($sformatf("expected output of record %0d missing from grid.hex or est.hex", r));
    end
    $display("vectors: %0d records", RECORD_COUNT);
  endtask

  task automatic require_suite(input string name, input int count, input int minimum);
    if (count < minimum)
      fatal($sformatf("suite %s has %0d records, needs %0d", name, count, minimum));
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // One generator per process, so a run repeats exactly for a given seed
  localparam int RANDOM_INGEST = 0;
  localparam int RANDOM_GRID   = 1;
  localparam int RANDOM_EST    = 2;

  int unsigned random_state [3];

  task automatic seed_random(input int unsigned seed);
    for (int i = 0; i < 3; i++)
      random_state[i] = (seed + 32'h1000_0001 * (i + 1)) ^ 32'h9e37_79b9;
  endtask

  function automatic int random_below(input int which, input int limit);
    int unsigned x;
    x = random_state[which];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[which] = x;
    return int'(x % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol bookkeeping
  // ---------------------------------------------------------------------------

  // A symbol may match either of two records when it races a configuration change
  int         symbols_expected = 0;
  int         sym_record            [MAX_SYMBOLS][2];
  bit         sym_passthrough       [MAX_SYMBOLS];
  logic [7:0] sym_tuser             [MAX_SYMBOLS];
  bit [1:0]   sym_match             [MAX_SYMBOLS][2];
  int         sym_beats             [MAX_SYMBOLS][2];
  bit         sym_done              [MAX_SYMBOLS][2];
  bit         sym_cut               [MAX_SYMBOLS];
  longint     sym_end_cycle         [MAX_SYMBOLS][2];
  real        sym_end_time          [MAX_SYMBOLS][2];
  longint     sym_input_start_cycle [MAX_SYMBOLS];
  longint     sym_input_end_cycle   [MAX_SYMBOLS];
  real        sym_input_start_time  [MAX_SYMBOLS];

  function automatic int expect_symbol(input int record_a, input int record_b,
                                       input logic [7:0] tuser, input bit passthrough);
    int seq;
    seq = symbols_expected;
    if (seq >= MAX_SYMBOLS)
      fatal("too many symbols in one run");
    sym_record[seq][0]         = record_a;
    sym_record[seq][1]         = record_b;
    sym_passthrough[seq]       = passthrough;
    sym_tuser[seq]             = tuser;
    sym_match[seq][GRID]       = 2'b00;
    sym_match[seq][EST]        = 2'b00;
    sym_beats[seq][GRID]       = 0;
    sym_beats[seq][EST]        = 0;
    sym_done[seq][GRID]        = 1'b0;
    sym_done[seq][EST]         = 1'b0;
    sym_cut[seq]               = 1'b0;
    sym_input_start_cycle[seq] = 0;
    sym_input_end_cycle[seq]   = 0;
    sym_input_start_time[seq]  = 0.0;
    symbols_expected           = seq + 1;
    return seq;
  endfunction

  function automatic longint symbol_end_cycle(input int seq);
    return sym_end_cycle[seq][GRID] > sym_end_cycle[seq][EST] ? sym_end_cycle[seq][GRID]
                                                              : sym_end_cycle[seq][EST];
  endfunction

  function automatic real symbol_end_time(input int seq);
    return sym_end_time[seq][GRID] > sym_end_time[seq][EST] ? sym_end_time[seq][GRID]
                                                            : sym_end_time[seq][EST];
  endfunction

  function automatic string outcome_name(input bit [1:0] match);
    string name;
    case (match)
      2'b01:   name = "old";
      2'b10:   name = "new";
      2'b11:   name = "either";
      default: name = "neither";
    endcase
    return name;
  endfunction

  function automatic string symbol_name(input int seq);
    if (sym_record[seq][1] != NO_RECORD)
      return $sformatf("symbol %0d (record %0d or %0d)", seq, sym_record[seq][0], sym_record[seq][1]);
    if (sym_passthrough[seq])
      return $sformatf("symbol %0d (record %0d passed through)", seq, sym_record[seq][0]);
    return $sformatf("symbol %0d (record %0d)", seq, sym_record[seq][0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset windows
  // ---------------------------------------------------------------------------

  // Port flops are low from the fourth sampling edge after the input falls up
  // to the third after it rises. This window starts at the fifth, and the
  // reset-edge monitors below check the exact edges.
  int  core_low_run   = 0;
  int  core_high_run  = 0;
  int  core_low_total = 0;
  bit  core_window    = 1'b0;
  bit  judge          = 1'b0;

  int  apb_low_run    = 0;
  int  apb_high_run   = 0;
  int  apb_low_total  = 0;
  bit  apb_window     = 1'b0;

  function automatic bit in_window(input bit level, input int low_run, input int high_run,
                                   input int low_total);
    if (!level)
      return low_run >= 5;
    return high_run <= 3 && low_total + high_run >= 5;
  endfunction

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_run++;
      apb_high_run = 0;
    end else begin
      if (apb_low_run > 0)
        apb_low_total = apb_low_run;
      apb_low_run = 0;
      apb_high_run++;
    end
    apb_window = in_window(apb_rst_n, apb_low_run, apb_high_run, apb_low_total);
    if (apb_window && apb_pready)
      fail("apb_pready high while the register domain is in reset");
    else if (apb_pready && apb_high_run > 3 && !(apb_psel && apb_penable))
      fail("apb_pready high outside an access phase");
  end

  // Transfers at a logic reset edge. The logic behind a port takes its reset
  // at the fourth edge after the reset input falls and at every edge up to
  // the third after it rises. No transfer may complete at those edges.
  localparam int RESET_LOGIC_EDGE = 4;

  int core_fall_edges   = 0;
  int core_low_edges    = 0;
  bit core_rst_n_before = 1'b0;
  int apb_fall_edges    = 0;
  int apb_low_edges     = 0;
  bit apb_rst_n_before  = 1'b0;

  function automatic bit logic_in_reset(input int edge_number, input int low_edges);
    return edge_number >= RESET_LOGIC_EDGE && edge_number <= low_edges + RESET_LOGIC_EDGE - 1;
  endfunction

  always @(posedge clk) begin : ingest_reset_check
    if (!rst_n && core_rst_n_before)
      core_fall_edges = 0;
    core_fall_edges++;
    if (!rst_n)
      core_low_edges = core_fall_edges;
    core_rst_n_before = rst_n;
    if (s_axis_tvalid && s_axis_tready && logic_in_reset(core_fall_edges, core_low_edges))
      fail($sformatf("s_axis beat transferred at clk edge %0d after the fall of rst_n, with the ingest logic in reset",
                     core_fall_edges));
  end

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  always @(posedge apb_clk) begin : register_reset_check
    if (!apb_rst_n && apb_rst_n_before)
      apb_fall_edges = 0;
    apb_fall_edges++;
    if (!apb_rst_n)
      apb_low_edges = apb_fall_edges;
    apb_rst_n_before = apb_rst_n;
    if (apb_psel && apb_penable && apb_pready && logic_in_reset(apb_fall_edges, apb_low_edges))
      fail($sformatf("APB %s of 0x%03h completed at apb_clk edge %0d after the fall of apb_rst_n, with the register logic in reset",
                     access_name(apb_pwrite), apb_paddr, apb_fall_edges));
  end

  // ---------------------------------------------------------------------------
  // Ingest driver
  // ---------------------------------------------------------------------------

  typedef struct packed {
    int          record;
    int          symbol;
    int          beats;
    int          last;
    logic [7:0]  tuser;
    longint      start;
  } packet_t;

  packet_t ingest_queue [$];
  int      ingest_beat         = 0;
  int      ingest_gap_pct      = 0;
  bit      ingest_flush        = 1'b0;
  bit      ingest_pause        = 1'b0;
  int      ingest_stall_run    = 0;
  int      ingest_full_stalls  = 0;
  longint  ingest_start_cycle  = 0;

  logic         drive_valid = 1'b0;
  logic [119:0] drive_data  = '0;
  logic [7:0]   drive_user  = '0;
  logic         drive_last  = 1'b0;

  always @(posedge clk) begin : ingest_driver
    packet_t head;

    // Handshake at this edge
    if (s_axis_tvalid && s_axis_tready && ingest_queue.size() != 0) begin
      head = ingest_queue[0];
      if (ingest_beat == 0)
        ingest_start_cycle = cycle;
      if (ingest_beat == 0 && head.symbol >= 0) begin
        sym_input_start_time[head.symbol]  = $realtime;
        sym_input_start_cycle[head.symbol] = cycle;
      end
      ingest_beat++;
      if (ingest_beat == head.beats) begin
        if (head.symbol >= 0)
          sym_input_end_cycle[head.symbol] = cycle;
        void'(ingest_queue.pop_front());
        ingest_beat = 0;
      end
    end

    // Packet start refused, which out of reset means both banks are full
    if (s_axis_tvalid && !s_axis_tready && ingest_beat == 0 && rst_n && !core_window) begin
      ingest_stall_run++;
      if (ingest_stall_run == 16)
        ingest_full_stalls++;
    end else
      ingest_stall_run = 0;

    // Next beat, held while refused
    if (ingest_flush) begin
      ingest_queue.delete();
      ingest_beat  = 0;
      ingest_flush = 1'b0;
      drive_valid  = 1'b0;
      drive_last   = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (ingest_queue.size() != 0 && cycle >= ingest_queue[0].start && !ingest_pause
          && !(ingest_gap_pct > 0 && random_below(RANDOM_INGEST, 100) < ingest_gap_pct)) begin
        head = ingest_queue[0];
        drive_valid = 1'b1;
        drive_data  = input_mem[head.record * INPUT_STRIDE + ingest_beat];
        drive_user  = ingest_beat == 0 ? head.tuser : ~head.tuser;
        drive_last  = ingest_beat == head.last;
      end else begin
        drive_valid = 1'b0;
        drive_last  = 1'b0;
      end
    end
  end

  // Inputs change on the falling edge, because a value assigned at the rising
  // edge can reach the design's flops in the same time step under Verilator.
  always @(negedge clk) begin
    s_axis_tvalid = drive_valid;
    s_axis_tdata  = drive_data;
    s_axis_tuser  = drive_user;
    s_axis_tlast  = drive_last;
  end

  function automatic void queue_packet(input int record, input int symbol, input int beats,
                                       input int last, input logic [7:0] tuser,
                                       input longint start);
    packet_t packet;
    packet.record = record;
    packet.symbol = symbol;
    packet.beats  = beats;
    packet.last   = last == NO_TLAST ? -1 : last;
    packet.tuser  = tuser;
    packet.start  = start;
    ingest_queue.push_back(packet);
  endfunction

  // Queue one record as its vectors describe it
  function automatic int send_record(input int r);
    int seq;
    seq = rec_stored(r) ? expect_symbol(r, NO_RECORD, rec_tuser(r), 1'b0) : -1;
    queue_packet(r, seq, rec_beats(r), rec_last(r), rec_tuser(r), 0);
    return seq;
  endfunction

  task automatic wait_ingest_idle(input int timeout = 20000);
    longint limit;
    limit = cycle + timeout;
    while (ingest_queue.size() != 0) begin
      @(posedge clk);
      if (cycle > limit)
        fatal($sformatf("ingest stuck: %0d packets left, beat %0d, s_axis_tready %0b",
                        ingest_queue.size(), ingest_beat, s_axis_tready));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output consumers
  // ---------------------------------------------------------------------------

  int ready_mode  [2] = '{READY_ALWAYS, READY_ALWAYS};
  int stall_pct       = 40;
  int burst_left  [2] = '{0, 0};
  bit burst_level [2] = '{1'b1, 1'b1};

  always @(negedge clk) begin : output_consumers
    bit level;
    for (int s = 0; s < 2; s++) begin
      case (ready_mode[s])
        READY_HOLD:
          level = 1'b0;
        READY_RANDOM: begin
          if (burst_left[s] == 0) begin
            burst_level[s] = random_below(RANDOM_GRID + s, 100) >= stall_pct;
            if (!burst_level[s] && random_below(RANDOM_GRID + s, 100) < 5)
              burst_left[s] = 40 + random_below(RANDOM_GRID + s, 160);
            else
              burst_left[s] = 1 + random_below(RANDOM_GRID + s, burst_level[s] ? 24 : 10);
          end
          burst_left[s]--;
          level = burst_level[s];
        end
        default:
          level = 1'b1;
      endcase
      if (s == GRID)
        m_grid_tready = level;
      else
        m_est_tready = level;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream monitors
  // ---------------------------------------------------------------------------

  int           next_symbol  [2] = '{0, 0};
  int           stream_beat  [2] = '{0, 0};
  bit [1:0]     stream_match [2];
  bit           stream_hold  [2] = '{1'b0, 1'b0};
  logic [119:0] hold_data    [2];
  logic [7:0]   hold_user    [2];
  logic         hold_last    [2];
  longint       stream_total [2] = '{0, 0};
  int           stray_beats  [2] = '{0, 0};
  bit           lead_failed      = 1'b0;
  bit           ingest_hold      = 1'b0;
  logic [119:0] ingest_hold_data;
  logic [7:0]   ingest_hold_user;
  logic         ingest_hold_last;

  function automatic string stream_name(input int s);
    return s == GRID ? "m_grid" : "m_est";
  endfunction

  function automatic logic [119:0] expected_data(input int s, input int seq, input int alt,
                                                 input int beat);
    int r;
    r = sym_record[seq][alt];
    if (sym_passthrough[seq])
      return s == GRID ? input_mem[r * INPUT_STRIDE + beat] : 120'd0;
    return s == GRID ? grid_mem[r * GROUPS + beat] : {56'd0, est_mem[r * GROUPS + beat]};
  endfunction

  function automatic logic [7:0] expected_user(input int seq, input int alt);
    if (sym_passthrough[seq])
      return sym_tuser[seq];
    return rec_tuser(sym_record[seq][alt]);
  endfunction

  function automatic string describe_data(input int s, input logic [119:0] expected,
                                          input logic [119:0] seen);
    for (int i = 0; i < (s == GRID ? 6 : 2); i++) begin
      if (s == GRID && expected[20 * i +: 20] != seen[20 * i +: 20])
        return $sformatf("subcarrier %0d expected I %0d Q %0d, seen I %0d Q %0d", i,
                         $signed(expected[20 * i +: 10]), $signed(expected[20 * i + 10 +: 10]),
                         $signed(seen[20 * i +: 10]), $signed(seen[20 * i + 10 +: 10]));
      if (s == EST && expected[32 * i +: 32] != seen[32 * i +: 32])
        return $sformatf("lane %0d expected I %0d Q %0d, seen I %0d Q %0d", i,
                         $signed(expected[32 * i +: 16]), $signed(expected[32 * i + 16 +: 16]),
                         $signed(seen[32 * i +: 16]), $signed(seen[32 * i + 16 +: 16]));
    end
    return "data equal";
  endfunction

  task automatic take_beat(input int s, input logic [119:0] data, input logic [7:0] user,
                           input logic last);
    int          seq;
    int          beat;
    bit [1:0]    match_before;
    logic [119:0] expected;
    string       detail;

    seq  = next_symbol[s];
    beat = stream_beat[s];
    if (beat == 0)
      stream_match[s] = sym_record[seq][1] == NO_RECORD ? 2'b01 : 2'b11;
    match_before = stream_match[s];

    // Compare with each candidate record
    detail = "";
    for (int alt = 0; alt < 2; alt++) begin
      if (stream_match[s][alt]) begin
        expected = expected_data(s, seq, alt, beat);
        if (data != expected || user != expected_user(seq, alt) || last != (beat == GROUPS - 1)) begin
          stream_match[s][alt] = 1'b0;
          if (detail == "") begin
            if (data != expected)
              detail = describe_data(s, expected, data);
            else if (user != expected_user(seq, alt))
              detail = $sformatf("TUSER expected %02h, seen %02h", expected_user(seq, alt), user);
            else
              detail = $sformatf("TLAST expected %0b, seen %0b", beat == GROUPS - 1, last);
          end
        end
      end
    end
    if (match_before != 2'b00 && stream_match[s] == 2'b00)
      fail($sformatf("%s %s beat %0d: %s", stream_name(s), symbol_name(seq), beat, detail));

    sym_beats[seq][s]++;
    stream_total[s]++;
    stream_beat[s]++;

    // Packet end
    if (last || stream_beat[s] == GROUPS) begin
      sym_match[seq][s]     = stream_match[s];
      sym_done[seq][s]      = 1'b1;
      sym_end_cycle[seq][s] = cycle;
      sym_end_time[seq][s]  = $realtime;
      stream_beat[s]        = 0;
      next_symbol[s]++;
      if (sym_done[seq][1 - s] && sym_match[seq][GRID] != 2'b00 && sym_match[seq][EST] != 2'b00
          && (sym_match[seq][GRID] & sym_match[seq][EST]) == 2'b00)
        fail($sformatf("%s: m_grid matches one configuration and m_est the other", symbol_name(seq)));
    end
  endtask

  task automatic watch_stream(input int s, input logic valid, input logic ready,
                              input logic [119:0] data, input logic [7:0] user, input logic last);
    if (core_window) begin
      if (valid)
        fail($sformatf("%s_tvalid high during compute reset", stream_name(s)));
      stream_hold[s] = 1'b0;
      return;
    end

    // AXI4-Stream rules
    if (stream_hold[s]) begin
      if (!valid && rst_n)
        fail($sformatf("%s_tvalid withdrawn before the beat was accepted", stream_name(s)));
      else if (valid && (data != hold_data[s] || user != hold_user[s] || last != hold_last[s]))
        fail($sformatf("%s payload changed while TVALID waited for TREADY", stream_name(s)));
    end
    stream_hold[s] = valid && !ready;
    hold_data[s]   = data;
    hold_user[s]   = user;
    hold_last[s]   = last;

    if (valid && next_symbol[s] >= symbols_expected) begin
      stray_beats[s]++;
      if (stray_beats[s] <= 3)
        fail($sformatf("%s_tvalid high with no packet expected", stream_name(s)));
    end else if (valid && ready)
      take_beat(s, data, user, last);
  endtask

  // Cut every open packet and forget every expected symbol
  task automatic flush_outputs();
    for (int s = 0; s < 2; s++) begin
      if (stream_beat[s] != 0)
        sym_cut[next_symbol[s]] = 1'b1;
      stream_beat[s]  = 0;
      next_symbol[s]  = symbols_expected;
      stream_total[s] = 0;
      stream_hold[s]  = 1'b0;
    end
  endtask

  always @(posedge clk) begin : stream_monitor
    bit window_before;

    // Compute reset window
    window_before = core_window;
    if (!rst_n) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_low_run > 0)
        core_low_total = core_low_run;
      core_low_run = 0;
      core_high_run++;
    end
    core_window = in_window(rst_n, core_low_run, core_high_run, core_low_total);
    if (core_window && !window_before) begin
      flush_outputs();
      judge = 1'b1;
    end

    if (judge) begin
      watch_stream(GRID, m_grid_tvalid, m_grid_tready, m_grid_tdata, m_grid_tuser, m_grid_tlast);
      watch_stream(EST, m_est_tvalid, m_est_tready, {56'd0, m_est_tdata}, m_est_tuser, m_est_tlast);

      if (core_window && s_axis_tready)
        fail("s_axis_tready high during compute reset");

      // Ingest driver follows the same rules
      if (ingest_hold && rst_n && (!s_axis_tvalid || s_axis_tdata != ingest_hold_data
          || s_axis_tuser != ingest_hold_user || s_axis_tlast != ingest_hold_last))
        fail("bench ingest driver broke the AXI4-Stream rules");
      ingest_hold      = s_axis_tvalid && !s_axis_tready;
      ingest_hold_data = s_axis_tdata;
      ingest_hold_user = s_axis_tuser;
      ingest_hold_last = s_axis_tlast;

      if (!lead_failed && !core_window && (stream_total[GRID] - stream_total[EST] > LEAD_BEATS
          || stream_total[EST] - stream_total[GRID] > LEAD_BEATS)) begin
        lead_failed = 1'b1;
        fail($sformatf("output streams apart by more than %0d beats (m_grid %0d, m_est %0d)",
                       LEAD_BEATS, stream_total[GRID], stream_total[EST]));
      end
    end
  end

  function automatic bit outputs_pending();
    return next_symbol[GRID] < symbols_expected || next_symbol[EST] < symbols_expected;
  endfunction

  task automatic wait_outputs(input int timeout = 0);
    longint limit;
    int     pending;
    pending = symbols_expected - (next_symbol[GRID] < next_symbol[EST] ? next_symbol[GRID]
                                                                       : next_symbol[EST]);
    limit = cycle + (timeout > 0 ? timeout : 8000 + 6000 * pending);
    while (outputs_pending()) begin
      @(posedge clk);
      if (cycle > limit) begin
        for (int s = 0; s < 2; s++)
          if (next_symbol[s] < symbols_expected)
            fail($sformatf("%s: %s missing, %0d of %0d beats seen", stream_name(s),
                           symbol_name(next_symbol[s]), stream_beat[s], GROUPS));
        fatal("outputs did not complete");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  logic [31:0] apb_read_data;
  bit          apb_error;
  bit          apb_completed;
  real         apb_complete_time;
  bit          apb_busy = 1'b0;

  // Signals change on the falling edge of apb_clk. With aligned set the caller
  // is already at a falling edge and the setup phase starts there. With
  // through_reset set the access keeps waiting while apb_rst_n is low.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit aligned = 1'b0, input bit through_reset = 1'b0);
    int waited;
    if (apb_busy)
      fatal("two APB accesses at once");
    apb_busy = 1'b1;
    if (!aligned)
      @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;

    apb_completed = 1'b0;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) begin
        apb_completed = 1'b1;
        break;
      end
      if (!apb_rst_n && !through_reset)
        break;
      waited++;
      if (waited > 16) begin
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    if (apb_completed && waited > 0 && apb_high_run > waited + 5)
      fail($sformatf("APB %s of 0x%03h took %0d wait states out of reset", write ? "write" : "read",
                     address, waited));
    apb_read_data     = apb_prdata;
    apb_error         = apb_pslverr;
    apb_complete_time = $realtime;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    apb_access(1'b1, address, data);
    if (!apb_completed)
      fail($sformatf("write of 0x%08h to 0x%03h cut by reset", data, address));
    else if (apb_error != expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: PSLVERR %0b, expected %0b", data, address,
                     apb_error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    apb_access(1'b0, address, 32'd0);
    data = apb_read_data;
    if (!apb_completed)
      fail($sformatf("read of 0x%03h cut by reset", address));
    else if (apb_error != expect_error)
      fail($sformatf("read of 0x%03h: PSLVERR %0b, expected %0b", address, apb_error, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what,
                     address, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [CFG_WIDTH-1:0] active_cfg   = CFG_DEFAULT;
  bit                   active_known = 1'b1;
  int                   symbols_counted = 0;

  function automatic logic [31:0] sweep_word(input logic [CFG_WIDTH-1:0] cfg);
    return {21'd0, cfg[CFG_SHIFT +: 3], 5'd0, cfg[CFG_PASSES +: 3]};
  endfunction

  function automatic logic [31:0] damp_word(input logic [CFG_WIDTH-1:0] cfg, input int pair);
    return {7'd0, cfg[CFG_DAMP + 9 * (2 * pair + 1) +: 9], 7'd0, cfg[CFG_DAMP + 9 * (2 * pair) +: 9]};
  endfunction

  function automatic logic [31:0] cell_word(input logic [CFG_WIDTH-1:0] cfg, input int c);
    return {14'd0, cfg[CFG_CELL_PORTS + 2 * c +: 2], 7'd0, cfg[CFG_CELL_ID + 9 * c +: 9]};
  endfunction

  function automatic logic [11:0] cell_offset(input int c);
    return REG_CELL0 + 12'(4 * c);
  endfunction

  task automatic write_shadow(input logic [CFG_WIDTH-1:0] cfg);
    reg_write(REG_SWEEP, sweep_word(cfg));
    reg_write(REG_DAMP12, damp_word(cfg, 0));
    reg_write(REG_DAMP34, damp_word(cfg, 1));
    for (int c = 0; c < NUM_CELLS; c++)
      reg_write(cell_offset(c), cell_word(cfg, c));
  endtask

  task automatic wait_apply(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (!status[ST_PENDING]) begin
        if (status[ST_CORE_RESET])
          fail($sformatf("%s: STATUS.CORE_RESET still set after the apply", what));
        return;
      end
    end
    fatal($sformatf("%s: STATUS.PENDING never cleared", what));
  endtask

  task automatic apply_config(input logic [CFG_WIDTH-1:0] cfg);
    write_shadow(cfg);
    reg_write(REG_CTRL, {30'd0, 1'b1, cfg[CFG_ENABLE]});
    wait_apply("apply");
    active_cfg   = cfg;
    active_known = 1'b1;
  endtask

  // Apply only between packets, so that every queued packet keeps its binding
  task automatic ensure_config(input logic [CFG_WIDTH-1:0] cfg);
    if (active_known && active_cfg == cfg)
      return;
    wait_ingest_idle();
    apply_config(cfg);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    wait_ingest_idle();
    wait_outputs();
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (!status[ST_BUSY])
        break;
      if (poll == 99)
        fail("STATUS.BUSY stays set with no symbol in flight");
    end
    wait_cycles(100);
  endtask

  task automatic check_symbols(input string what);
    logic [31:0] value;
    wait_apb_cycles(12);
    reg_read(REG_SYMBOLS, value);
    if (value != 32'(symbols_counted & 16'hffff))
      fail($sformatf("%s: SYMBOLS reads %0d, expected %0d", what, value, symbols_counted & 16'hffff));
  endtask

  task automatic check_errors(input bit frame_error, input bit symbol_error, input string what);
    logic [31:0] status;
    wait_apb_cycles(12);
    read_status(status);
    if (status[ST_FRAME_ERR] != frame_error || status[ST_SYMBOL_ERR] != symbol_error)
      fail($sformatf("%s: STATUS FRAME_ERR %0b SYMBOL_ERR %0b, expected %0b %0b", what,
                     status[ST_FRAME_ERR], status[ST_SYMBOL_ERR], frame_error, symbol_error));
    if (status[ST_FRAME_ERR] || status[ST_SYMBOL_ERR]) begin
      reg_write(REG_STATUS, 32'h0000_0300);
      reg_expect(REG_STATUS, 32'd0, {what, ", after W1C"}, 32'h0000_0300);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Record helpers
  // ---------------------------------------------------------------------------

  function automatic bit plain_record(input int r);
    return rec_stored(r) && rec_beats(r) == GROUPS && rec_last(r) == GROUPS - 1
           && !rec_frame_error(r) && !rec_symbol_error(r) && rec_enable(r);
  endfunction

  // Plain record with the fewest passes, to keep register runs short
  function automatic int quick_record();
    int best;
    best = NO_RECORD;
    for (int r = 0; r < RECORD_COUNT; r++)
      if (plain_record(r) && (best == NO_RECORD || cfg_passes(rec_cfg(r)) < cfg_passes(rec_cfg(best))))
        best = r;
    if (best == NO_RECORD)
      fatal("no plain record in the vectors");
    return best;
  endfunction

  // Send a whole suite, applying each record's configuration first
  task automatic run_suite(input int first, input int count, input string name);
    bit frame_error;
    bit symbol_error;
    int stored;
    frame_error  = 1'b0;
    symbol_error = 1'b0;
    stored       = 0;
    for (int r = first; r < first + count; r++) begin
      ensure_config(rec_cfg(r));
      void'(send_record(r));
      frame_error  |= rec_frame_error(r);
      symbol_error |= rec_symbol_error(r);
      stored       += rec_stored(r);
    end
    wait_ingest_idle();
    wait_outputs();
    symbols_counted += stored;
    check_symbols(name);
    check_errors(frame_error, symbol_error, name);
    $display("%s: %0d records, %0d symbols compared", name, count, stored);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Background branches end in a flag, not in fork-join: Verilator's coverage
  // build splits a joined fork from its synchronisation object and fails.
  task automatic power_up();
    logic apb_released;
    apb_released = 1'b0;
    fork
      begin
        repeat (6) @(negedge apb_clk);
        apb_rst_n    = 1'b1;
        apb_released = 1'b1;
      end
    join_none
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait (apb_released);
    wait_cycles(10);
    active_cfg   = CFG_DEFAULT;
    active_known = 1'b1;
  endtask

  // The ingest driver abandons its packets, and the consumers share the reset
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    ingest_flush = 1'b1;
    for (int s = 0; s < 2; s++)
      ready_mode[s] = READY_ALWAYS;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    active_cfg   = CFG_DEFAULT;
    active_known = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int     first;
    int     count;
    int     seq;
    int     base;
    longint latency;
    longint worst;
    int     isolated;
    real    full_start;
    real    full_end;
    real    idle_start;
    real    idle_end;
    longint throughput;
    logic [31:0] status;

    first = SUITE_WORKLOAD_FIRST;
    count = SUITE_WORKLOAD_COUNT;
    require_suite("WORKLOAD", count, 3);
    worst    = 0;
    isolated = 0;

    // Isolated symbols
    for (int r = first; r < first + 2; r++) begin
      ensure_config(rec_cfg(r));
      wait_idle();
      seq = send_record(r);
      wait_outputs();
      latency = symbol_end_cycle(seq) - sym_input_end_cycle[seq];
      $display("workload: isolated record %0d, %0d passes, latency %0d cycles", r,
               cfg_passes(rec_cfg(r)), latency);
      if (cfg_passes(rec_cfg(r)) == 4) begin
        isolated++;
        if (latency > worst)
          worst = latency;
      end
    end
    symbols_counted += 2;
    if (isolated == 0)
      fail("workload: no isolated four-pass symbol");
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles exceeds %0d", worst, LATENCY_LIMIT));

    // Back-to-back load
    wait_idle();
    base = symbols_expected;
    for (int r = first; r < first + count; r++) begin
      ensure_config(rec_cfg(r));
      void'(send_record(r));
    end
    wait_ingest_idle(40000);
    wait_outputs();
    symbols_counted += count;
    full_start = symbol_end_time(base);
    full_end   = symbol_end_time(base + count - 1);
    throughput = (symbol_end_cycle(base + count - 1) - symbol_end_cycle(base)) / (count - 1);
    $display("workload: %0d symbols back to back, ingest refused %0d packet starts",
             count, ingest_full_stalls);
    if (ingest_full_stalls == 0)
      fail("workload: ingest never stalled under back-to-back load");

    // Idle stretch
    wait_cycles(100);
    idle_start = $realtime;
    wait_cycles(IDLE_CYCLES);
    idle_end = $realtime;
    read_status(status);
    if (status[ST_BUSY])
      fail("workload: STATUS.BUSY set during the idle stretch");
    check_symbols("workload");
    check_errors(1'b0, 1'b0, "workload");

    $display("FIGURE throughput_cycles_per_symbol %0d", throughput);
    $display("FIGURE full_start_ns %0d", $rtoi(full_start));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    wait_cycles(20);
  endtask

  // ---------------------------------------------------------------------------
  // Test: stalled outputs
  // ---------------------------------------------------------------------------

  // Hold one stream until the other has used up its lead, then release it
  task automatic lead_check(input int held);
    int     other;
    int     r;
    int     seq;
    longint limit;

    other = 1 - held;
    r = SUITE_STALL_FIRST;
    while (!plain_record(r) && r < SUITE_STALL_FIRST + SUITE_STALL_COUNT - 1)
      r++;
    ensure_config(rec_cfg(r));
    wait_idle();

    ready_mode[held] = READY_HOLD;
    wait_cycles(2);
    seq = send_record(r);
    limit = cycle + 8000;
    while (sym_beats[seq][other] < LEAD_BEATS && cycle < limit)
      @(posedge clk);
    wait_cycles(300);
    if (sym_beats[seq][other] != LEAD_BEATS)
      fail($sformatf("%s held: %s delivered %0d beats, the lead is %0d", stream_name(held),
                     stream_name(other), sym_beats[seq][other], LEAD_BEATS));
    else
      $display("%s held: %s delivered its lead of %0d beats", stream_name(held),
               stream_name(other), LEAD_BEATS);

    ready_mode[held] = READY_ALWAYS;
    wait_outputs();
    symbols_counted++;
    check_symbols("lead check");
  endtask

  task automatic test_stall(input int stream);
    require_suite("STALL", SUITE_STALL_COUNT, 1);
    ready_mode[stream]     = READY_RANDOM;
    ready_mode[1 - stream] = READY_ALWAYS;
    run_suite(SUITE_STALL_FIRST, SUITE_STALL_COUNT, {stream_name(stream), " stall"});
    ready_mode[stream] = READY_ALWAYS;
    lead_check(stream);
  endtask

  task automatic test_ingest_stall();
    require_suite("STALL", SUITE_STALL_COUNT, 3);
    ingest_gap_pct    = 30;
    ready_mode[GRID]  = READY_RANDOM;
    ready_mode[EST]   = READY_RANDOM;
    run_suite(SUITE_STALL_FIRST, SUITE_STALL_COUNT, "ingest stall");
    $display("ingest stall: %0d packet starts refused with both banks full", ingest_full_stalls);
    if (ingest_full_stalls == 0)
      fail("ingest stall: both grid banks were never full");
    ingest_gap_pct   = 0;
    ready_mode[GRID] = READY_ALWAYS;
    ready_mode[EST]  = READY_ALWAYS;
  endtask

  // ---------------------------------------------------------------------------
  // Test: framing
  // ---------------------------------------------------------------------------

  task automatic test_framing();
    int first;
    int count;
    int r;
    int n;
    int stored;
    bit frame_error;
    bit symbol_error;
    bit from_idle_checked;
    int pair;

    first = SUITE_FRAMING_FIRST;
    count = SUITE_FRAMING_COUNT;
    require_suite("FRAMING", count, 1);
    from_idle_checked = 1'b0;

    r = first;
    while (r < first + count) begin
      // One-beat symbols that follow each other go out back to back
      n = 1;
      if (rec_beats(r) == 1 && r + 1 < first + count && rec_beats(r + 1) == 1
          && rec_cfg(r + 1) == rec_cfg(r)) begin
        n = 2;
        $display("framing: records %0d and %0d sent back to back", r, r + 1);
      end

      ensure_config(rec_cfg(r));
      wait_idle();
      frame_error  = 1'b0;
      symbol_error = 1'b0;
      stored       = 0;
      for (int k = r; k < r + n; k++) begin
        void'(send_record(k));
        frame_error  |= rec_frame_error(k);
        symbol_error |= rec_symbol_error(k);
        stored       += rec_stored(k);
      end
      wait_ingest_idle();
      if (stored != 0)
        wait_outputs();
      else
        wait_cycles(SILENCE_CYCLES);
      symbols_counted += stored;
      check_errors(frame_error, symbol_error, $sformatf("framing record %0d", r));
      if (plain_record(r) && !from_idle_checked) begin
        from_idle_checked = 1'b1;
        $display("framing: record %0d sent from idle, compared beat by beat", r);
      end
      r += n;
    end
    if (!from_idle_checked)
      fail("framing: no plain record sent from idle");
    check_symbols("framing");

    // Two one-beat symbols back to back
    pair = quick_record();
    ensure_config(rec_cfg(pair));
    wait_idle();
    queue_packet(pair, -1, 1, 0, rec_tuser(pair), 0);
    queue_packet(pair, -1, 1, 0, rec_tuser(pair), 0);
    wait_ingest_idle();
    wait_cycles(SILENCE_CYCLES);
    check_errors(1'b1, 1'b0, "two one-beat symbols back to back");
    check_symbols("framing");
    $display("framing: %0d records", count);
  endtask

  // ---------------------------------------------------------------------------
  // Test: register map
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] sweep;
    logic [31:0] damp [2];
    logic [31:0] cell_value [NUM_CELLS];
    logic [CFG_WIDTH-1:0] cfg;
    logic [7:0]  tuser;
    int          r;
    int          seq;

    // Reset values
    reg_expect(REG_CTRL, RESET_CTRL, "reset value of CTRL");
    reg_expect(REG_STATUS, 32'h0000_0004, "reset value of STATUS");
    reg_expect(REG_SWEEP, RESET_SWEEP, "reset value of SWEEP");
    reg_expect(REG_DAMP12, RESET_DAMP, "reset value of DAMP12");
    reg_expect(REG_DAMP34, RESET_DAMP, "reset value of DAMP34");
    reg_expect(cell_offset(0), RESET_CELL0, "reset value of CELL0");
    for (int c = 1; c < NUM_CELLS; c++)
      reg_expect(cell_offset(c), RESET_CELLN, $sformatf("reset value of CELL%0d", c));
    reg_expect(REG_SYMBOLS, 32'd0, "reset value of SYMBOLS");
    sweep   = RESET_SWEEP;
    damp[0] = RESET_DAMP;
    damp[1] = RESET_DAMP;
    cell_value[0] = RESET_CELL0;
    for (int c = 1; c < NUM_CELLS; c++)
      cell_value[c] = RESET_CELLN;

    // Unmapped and unaligned offsets
    foreach (UNMAPPED[i]) begin
      reg_read(UNMAPPED[i], value, 1'b1);
      if (value != 32'd0)
        fail($sformatf("refused read of 0x%03h returned 0x%08h", UNMAPPED[i], value));
      reg_write(UNMAPPED[i], 32'hffff_ffff, 1'b1);
    end
    if (NUM_CELLS == 3) begin
      reg_read(cell_offset(3), value, 1'b1);
      reg_write(cell_offset(3), 32'h0001_0005, 1'b1);
    end
    reg_expect(REG_CTRL, RESET_CTRL, "CTRL after unmapped writes");
    reg_expect(REG_SWEEP, sweep, "SWEEP after unmapped writes");
    reg_expect(REG_DAMP12, damp[0], "DAMP12 after unmapped writes");
    reg_expect(REG_DAMP34, damp[1], "DAMP34 after unmapped writes");
    for (int c = 0; c < NUM_CELLS; c++)
      reg_expect(cell_offset(c), cell_value[c], $sformatf("CELL%0d after unmapped writes", c));

    // CTRL without APPLY changes ENABLE only
    reg_write(REG_CTRL, 32'hffff_fffd);
    reg_expect(REG_CTRL, 32'h0000_0001, "CTRL.ENABLE written without APPLY");
    reg_expect(REG_STATUS, 32'h0000_0004, "STATUS after CTRL without APPLY");
    reg_write(REG_CTRL, 32'h0000_0000);
    reg_expect(REG_CTRL, 32'h0000_0000, "CTRL.ENABLE cleared");

    // SWEEP fields in range, reserved bits set
    for (int passes = 1; passes <= 4; passes++)
      for (int shift = 1; shift <= 4; shift++) begin
        sweep = {21'd0, 3'(shift), 5'd0, 3'(passes)};
        reg_write(REG_SWEEP, sweep | 32'hffff_f8f8);
        reg_expect(REG_SWEEP, sweep, $sformatf("SWEEP passes %0d shift %0d", passes, shift));
      end

    // SWEEP fields out of range
    for (int bad = 0; bad < 8; bad++) begin
      if (bad >= 1 && bad <= 4)
        continue;
      reg_write(REG_SWEEP, {21'd0, 3'd2, 5'd0, 3'(bad)}, 1'b1);
      reg_write(REG_SWEEP, {21'd0, 3'(bad), 5'd0, 3'd1}, 1'b1);
      reg_expect(REG_SWEEP, sweep, $sformatf("SWEEP after refused value %0d", bad));
    end

    // DAMP fields
    for (int pair = 0; pair < 2; pair++) begin
      logic [11:0] offset;
      offset = pair == 0 ? REG_DAMP12 : REG_DAMP34;
      for (int k = 0; k < 6; k++) begin
        int low_value;
        int high_value;
        low_value  = k == 0 ? 0 : k == 1 ? 256 : k == 2 ? 1 : k == 3 ? 255 : k == 4 ? 128 : 170;
        high_value = k == 0 ? 256 : k == 1 ? 0 : k == 2 ? 255 : k == 3 ? 1 : k == 4 ? 85 : 128;
        damp[pair] = {7'd0, 9'(high_value), 7'd0, 9'(low_value)};
        reg_write(offset, damp[pair] | 32'hfe00_fe00);
        reg_expect(offset, damp[pair], $sformatf("DAMP%s B %0d and %0d", pair == 0 ? "12" : "34",
                                                 low_value, high_value));
      end
      for (int bad = 257; bad < 512; bad += 127) begin
        reg_write(offset, {7'd0, 9'd100, 7'd0, 9'(bad)}, 1'b1);
        reg_write(offset, {7'd0, 9'(bad), 7'd0, 9'd100}, 1'b1);
      end
      reg_expect(offset, damp[pair], "DAMP after refused values");
    end

    // CELL fields
    for (int c = 0; c < NUM_CELLS; c++) begin
      int ids [6];
      ids = '{0, 1, 6, 255, 256, 503};
      for (int k = 0; k < 6; k++) begin
        int ports;
        ports = c == 0 ? 1 + k % 2 : k % 3;
        cell_value[c] = {14'd0, 2'(ports), 7'd0, 9'(ids[k])};
        reg_write(cell_offset(c), cell_value[c] | 32'hfffc_fe00);
        reg_expect(cell_offset(c), cell_value[c], $sformatf("CELL%0d ID %0d PORTS %0d", c, ids[k], ports));
      end
      reg_write(cell_offset(c), {14'd0, 2'd1, 7'd0, 9'd504}, 1'b1);
      reg_write(cell_offset(c), {14'd0, 2'd1, 7'd0, 9'd511}, 1'b1);
      reg_write(cell_offset(c), {14'd0, 2'd3, 7'd0, 9'd5}, 1'b1);
      if (c == 0)
        reg_write(cell_offset(c), {14'd0, 2'd0, 7'd0, 9'd5}, 1'b1);
      reg_expect(cell_offset(c), cell_value[c], $sformatf("CELL%0d after refused values", c));
    end
    reg_write(cell_offset(1), 32'h0000_0000);
    cell_value[1] = 32'h0000_0000;
    reg_expect(cell_offset(1), cell_value[1], "CELL1 PORTS 0");

    // Read-only and write-one-to-clear registers
    reg_write(REG_SYMBOLS, 32'h0000_1234, 1'b1);
    reg_expect(REG_SYMBOLS, 32'd0, "SYMBOLS after a refused write");
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 32'h0000_0004, "STATUS after writing all ones");

    // Writes refused while an apply is pending, compute domain held in reset
    r   = quick_record();
    cfg = rec_cfg(r);
    core_reset_assert();
    write_shadow(cfg);
    reg_write(REG_CTRL, {30'd0, 1'b1, cfg[CFG_ENABLE]});
    wait_apb_cycles(20);
    reg_expect(REG_STATUS, 32'h0000_0006, "STATUS with an apply held pending", 32'h0000_0306);
    reg_expect(REG_CTRL, 32'h0000_0003, "CTRL with an apply held pending");
    reg_write(REG_CTRL, 32'h0000_0000, 1'b1);
    reg_write(REG_CTRL, 32'h0000_0003, 1'b1);
    reg_write(REG_SWEEP, 32'h0000_0404, 1'b1);
    reg_write(REG_DAMP12, 32'h0000_0000, 1'b1);
    reg_write(REG_DAMP34, 32'h0000_0000, 1'b1);
    for (int c = 0; c < NUM_CELLS; c++)
      reg_write(cell_offset(c), 32'h0001_0007, 1'b1);
    reg_write(REG_STATUS, 32'h0000_0300);
    reg_expect(REG_CTRL, 32'h0000_0003, "CTRL after refused writes");
    reg_expect(REG_SWEEP, sweep_word(cfg), "SWEEP after refused writes");
    reg_expect(REG_DAMP12, damp_word(cfg, 0), "DAMP12 after refused writes");
    reg_expect(REG_DAMP34, damp_word(cfg, 1), "DAMP34 after refused writes");
    for (int c = 0; c < NUM_CELLS; c++)
      reg_expect(cell_offset(c), cell_word(cfg, c), $sformatf("CELL%0d after refused writes", c));
    core_reset_release();
    wait_apply("apply held by compute reset");
    active_cfg   = cfg;
    active_known = 1'b1;
    reg_expect(REG_CTRL, {31'd0, cfg[CFG_ENABLE]}, "CTRL after the apply");

    // PENDING seen right after APPLY
    reg_write(REG_CTRL, {30'd0, 1'b1, cfg[CFG_ENABLE]});
    reg_expect(REG_STATUS, 32'h0000_0002, "STATUS right after APPLY", 32'h0000_0002);
    wait_apply("second apply");

    // SYMBOLS after symbols
    wait_cycles(20);
    for (int k = 0; k < 3; k++)
      void'(send_record(r));
    wait_ingest_idle();
    wait_outputs();
    symbols_counted += 3;
    check_symbols("three symbols");

    // Events and write-one-to-clear
    queue_packet(r, -1, 1, 0, rec_tuser(r), 0);
    tuser = rec_tuser(r);
    tuser[7:5] = 3'd2;
    seq = expect_symbol(r, NO_RECORD, tuser, 1'b1);
    queue_packet(r, seq, GROUPS, GROUPS - 1, tuser, 0);
    wait_ingest_idle();
    wait_outputs();
    symbols_counted++;
    check_symbols("after a non-CRS symbol");
    wait_apb_cycles(12);
    reg_expect(REG_STATUS, 32'h0000_0300, "STATUS after framing and symbol errors", 32'h0000_0306);
    reg_write(REG_STATUS, 32'h0000_0000);
    reg_expect(REG_STATUS, 32'h0000_0300, "STATUS after writing zero", 32'h0000_0300);
    reg_write(REG_STATUS, 32'h0000_0100);
    reg_expect(REG_STATUS, 32'h0000_0200, "STATUS after clearing FRAME_ERR", 32'h0000_0300);
    reg_write(REG_STATUS, 32'h0000_0200);
    reg_expect(REG_STATUS, 32'h0000_0000, "STATUS after clearing SYMBOL_ERR", 32'h0000_0300);
    $display("registers: map, ranges, PSLVERR, W1C and SYMBOLS checked");
  endtask

  // ---------------------------------------------------------------------------
  // Test: compute reset
  // ---------------------------------------------------------------------------

  task automatic core_reset_case(input int pulse, input int stalled, input int first);
    int     seq_a;
    longint limit;
    longint asserted;
    longint released;

    // Two symbols stored, a third refused, one output stalled mid-packet
    ensure_config(rec_cfg(first));
    seq_a = send_record(first);
    ensure_config(rec_cfg(first + 1));
    void'(send_record(first + 1));
    wait_ingest_idle();
    ensure_config(rec_cfg(first + 2));
    void'(send_record(first + 2));
    limit = cycle + 8000;
    while (sym_beats[seq_a][stalled] < 57 && cycle < limit)
      @(posedge clk);
    ready_mode[stalled] = READY_HOLD;
    wait_cycles(20);
    limit = cycle + 2000;
    while (ingest_stall_run < 24 && cycle < limit)
      @(posedge clk);
    if (ingest_stall_run < 24)
      fail("compute reset: both banks were not full before the reset");
    if (sym_beats[seq_a][stalled] == 0 || sym_beats[seq_a][stalled] >= GROUPS)
      fail($sformatf("compute reset: %s not stalled mid-packet (%0d beats)", stream_name(stalled),
                     sym_beats[seq_a][stalled]));

    // Pulse, with a packet offered in the first cycle after the release
    core_reset_assert();
    asserted = cycle;
    if (pulse > 8) begin
      wait_cycles(pulse / 2);
      reg_expect(REG_STATUS, 32'h0000_0004, "STATUS during compute reset", 32'h0000_0004);
    end
    while (cycle < asserted + pulse - 1)
      @(negedge clk);
    queue_packet(first + 2, -1, rec_beats(first + 2), rec_last(first + 2), rec_tuser(first + 2),
                 cycle);
    core_reset_release();
    released = cycle;
    wait_cycles(4);
    if (!sym_cut[seq_a])
      fail($sformatf("compute reset: %s was not open at the reset", symbol_name(seq_a)));
    $display("compute reset of %0d cycles cut %s with %0d m_grid and %0d m_est beats", pulse,
             symbol_name(seq_a), sym_beats[seq_a][GRID], sym_beats[seq_a][EST]);

    // Configuration lost, flag sticky, count kept
    wait_ingest_idle();
    if (ingest_start_cycle - released > 5)
      fail($sformatf("compute reset: beat offered at the release accepted %0d cycles later",
                     ingest_start_cycle - released));
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_STATUS, 32'h0000_0004, "STATUS.CORE_RESET before the next apply", 32'h0000_0306);
      wait_cycles(150);
    end
    wait_cycles(SILENCE_CYCLES);
    check_symbols("compute reset");
    check_errors(1'b0, 1'b0, "packet consumed after the compute reset");

    // Normal operation after re-applying
    ensure_config(rec_cfg(first + 2));
    void'(send_record(first + 2));
    wait_outputs();
    symbols_counted++;
    check_symbols("after re-applying");
  endtask

  task automatic test_core_reset();
    int first;
    first = SUITE_RESET_FIRST;
    require_suite("RESET", SUITE_RESET_COUNT, 6);

    ensure_config(rec_cfg(first));
    void'(send_record(first));
    wait_outputs();
    symbols_counted++;
    check_symbols("first symbol");

    core_reset_case(4, GRID, first + 1);
    core_reset_case(300, EST, first + 3);
  endtask

  // ---------------------------------------------------------------------------
  // Test: register reset
  // ---------------------------------------------------------------------------

  task automatic check_register_defaults(input string what);
    reg_expect(REG_CTRL, RESET_CTRL, what);
    reg_expect(REG_STATUS, 32'h0000_0000, what, 32'h0000_0306);
    reg_expect(REG_SWEEP, RESET_SWEEP, what);
    reg_expect(REG_DAMP12, RESET_DAMP, what);
    reg_expect(REG_DAMP34, RESET_DAMP, what);
    reg_expect(cell_offset(0), RESET_CELL0, what);
    for (int c = 1; c < NUM_CELLS; c++)
      reg_expect(cell_offset(c), RESET_CELLN, what);
  endtask

  task automatic apb_reset_pulse(input int length);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (length) @(negedge apb_clk);
  endtask

  task automatic test_apb_reset();
    int     first;
    int     pairs;
    int     seq;
    int     old_record;
    int     new_record;
    int     outcome [2];
    real    offsets [10];
    bit     completed;
    logic   reset_pulsed;

    first = SUITE_RESET_FIRST;
    require_suite("RESET", SUITE_RESET_COUNT, 3);
    require_suite("APPLY", SUITE_APPLY_COUNT, 2);

    // Register reset in mid-traffic, timed so that the done event of the
    // first symbol is raised while the register domain is in reset
    ensure_config(rec_cfg(first));
    seq = send_record(first);
    ensure_config(rec_cfg(first + 1));
    void'(send_record(first + 1));
    ensure_config(rec_cfg(first + 2));
    void'(send_record(first + 2));
    while (sym_beats[seq][GRID] < 185)
      @(posedge clk);
    apb_reset_pulse(6);
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_DAMP12, 32'd0, 1'b1);
    if (!apb_completed || apb_error || apb_read_data != RESET_DAMP)
      fail($sformatf("APB read starting with the reset release: completed %0b PSLVERR %0b data 0x%08h",
                     apb_completed, apb_error, apb_read_data));
    if (!outputs_pending())
      fail("register reset: no symbol was in flight");
    symbols_counted = 0;
    reg_expect(REG_SYMBOLS, 32'd0, "SYMBOLS right after the register reset");
    check_register_defaults("register defaults after the register reset");
    while (!(sym_done[seq][GRID] && sym_done[seq][EST]))
      @(posedge clk);
    wait_cycles(100);
    check_symbols("symbol done during the register reset");

    // Compute domain keeps its active configuration
    wait_ingest_idle();
    void'(send_record(first + 2));
    wait_outputs();
    symbols_counted += 3;
    check_symbols("symbols after the register reset");

    // Register reset around a pending apply
    pairs   = SUITE_APPLY_COUNT / 2;
    offsets = '{-16.3, -13.2, -9.3, -4.1, -0.6, 0.4, 1.7, 3.3, 6.1, 12.9};
    outcome = '{0, 0};
    foreach (offsets[i]) begin
      old_record = SUITE_APPLY_FIRST + 2 * (i % pairs);
      new_record = old_record + 1;
      ensure_config(rec_cfg(old_record));
      wait_idle();
      write_shadow(rec_cfg(new_record));

      // APPLY completes 3.5 apb_clk periods after this falling edge
      @(negedge apb_clk);
      reset_pulsed = 1'b0;
      fork
        begin
          #(APB_PERIOD_NS * 3.5 + offsets[i]);
          apb_rst_n = 1'b0;
          repeat (5) @(negedge apb_clk);
          apb_rst_n    = 1'b1;
          reset_pulsed = 1'b1;
        end
      join_none
      @(negedge apb_clk);
      apb_access(1'b1, REG_CTRL, {30'd0, 1'b1, rec_enable(new_record)});
      wait (reset_pulsed);
      completed = apb_completed;
      wait_apb_cycles(4);
      symbols_counted = 0;
      reg_expect(REG_STATUS, 32'h0000_0000, "STATUS after a register reset during an apply",
                 32'h0000_0302);
      reg_expect(REG_SYMBOLS, 32'd0, "SYMBOLS after a register reset during an apply");

      seq = expect_symbol(old_record, new_record, rec_tuser(old_record), 1'b0);
      queue_packet(old_record, seq, rec_beats(old_record), rec_last(old_record),
                   rec_tuser(old_record), 0);
      wait_outputs();
      symbols_counted++;
      check_symbols("symbol after a register reset during an apply");
      if (sym_match[seq][GRID] == 2'b01) begin
        outcome[0]++;
        active_cfg = rec_cfg(old_record);
      end else if (sym_match[seq][GRID] == 2'b10) begin
        outcome[1]++;
        active_cfg = rec_cfg(new_record);
      end else
        active_known = 1'b0;
      if (offsets[i] > 0.0 && (sym_match[seq][GRID] | sym_match[seq][EST]) == 2'b01)
        fail($sformatf("%s lost an APPLY that completed %0.1f ns before the register reset",
                       symbol_name(seq), offsets[i]));
      if (!completed && (sym_match[seq][GRID] | sym_match[seq][EST]) == 2'b10)
        fail($sformatf("%s took the configuration of an APPLY write cut by the register reset",
                       symbol_name(seq)));
      $display("register reset %0.1f ns after the APPLY write (completed %0b): %s configuration",
               offsets[i], completed, outcome_name(sym_match[seq][GRID]));
    end
    $display("register reset during an apply: %0d old, %0d new", outcome[0], outcome[1]);
  endtask

  // ---------------------------------------------------------------------------
  // Test: apply racing a symbol
  // ---------------------------------------------------------------------------

  task automatic check_pair(input int old_record);
    int new_record;
    new_record = old_record + 1;
    if (rec_tuser(old_record) != rec_tuser(new_record) || rec_beats(old_record) != rec_beats(new_record)
        || rec_last(old_record) != rec_last(new_record) || !rec_stored(old_record)
        || !rec_stored(new_record) || rec_cfg(old_record) == rec_cfg(new_record))
      fatal($sformatf("APPLY records %0d and %0d are not a pair", old_record, new_record));
    for (int b = 0; b < rec_beats(old_record); b++)
      if (input_mem[old_record * INPUT_STRIDE + b] != input_mem[new_record * INPUT_STRIDE + b])
        fatal($sformatf("APPLY records %0d and %0d differ in input beat %0d", old_record,
                        new_record, b));
  endtask

  // Two applies taken while a packet is open: the packet that follows back to
  // back still uses the old configuration, and later ones the second apply's.
  task automatic apply_during_packet(input int old_record, input int new_record,
                                     input int other_record);
    int     first_seq;
    int     second_seq;
    longint limit;

    ensure_config(rec_cfg(old_record));
    wait_idle();
    write_shadow(rec_cfg(new_record));
    first_seq  = send_record(old_record);
    second_seq = send_record(old_record);
    limit = cycle + 4000;
    while (!(ingest_queue.size() == 2 && ingest_beat >= 100) && cycle < limit)
      @(posedge clk);
    ingest_pause = 1'b1;
    reg_write(REG_CTRL, {30'd0, 1'b1, rec_enable(new_record)});
    wait_apply("apply during a packet");
    write_shadow(rec_cfg(other_record));
    reg_write(REG_CTRL, {30'd0, 1'b1, rec_enable(other_record)});
    wait_apply("second apply during a packet");
    if (ingest_queue.size() != 2 || ingest_beat == 0)
      fail("apply during a packet: the packet was not open during the applies");
    ingest_pause = 1'b0;

    wait_ingest_idle();
    if (sym_input_start_cycle[second_seq] != sym_input_end_cycle[first_seq] + 1)
      fail($sformatf("apply during a packet: second packet started %0d cycles after the first ended",
                     sym_input_start_cycle[second_seq] - sym_input_end_cycle[first_seq]));
    active_cfg = rec_cfg(other_record);
    void'(send_record(other_record));
    wait_outputs();
    symbols_counted += 3;
    $display("apply during a packet: records %0d, %0d then %0d compared", old_record, old_record,
             other_record);
  endtask

  task automatic test_apply_race();
    int     pairs;
    int     old_record;
    int     new_record;
    int     seq;
    int     offsets [12];
    int     outcome [2];
    real    apply_time;
    real    beat_time;
    real    period;
    logic   packet_queued;

    require_suite("APPLY", SUITE_APPLY_COUNT, 2);
    pairs = SUITE_APPLY_COUNT / 2;
    for (int p = 0; p < pairs; p++)
      check_pair(SUITE_APPLY_FIRST + 2 * p);
    period  = real'(period_ps) / 1000.0;
    offsets = '{-11, -6, -3, -1, 0, 1, 2, 3, 4, 5, 7, 16};
    outcome = '{0, 0};

    foreach (offsets[i]) begin
      old_record = SUITE_APPLY_FIRST + 2 * (i % pairs);
      new_record = old_record + 1;
      ensure_config(rec_cfg(old_record));
      write_shadow(rec_cfg(new_record));
      wait_outputs();
      while (!s_axis_tready)
        @(posedge clk);

      // APPLY completes 2.5 apb_clk periods after this falling edge
      @(negedge apb_clk);
      seq = expect_symbol(old_record, new_record, rec_tuser(old_record), 1'b0);
      packet_queued = 1'b0;
      fork
        begin
          #(2.5 * APB_PERIOD_NS + (real'(offsets[i]) - 2.0) * period);
          @(negedge clk);
          queue_packet(old_record, seq, rec_beats(old_record), rec_last(old_record),
                       rec_tuser(old_record), cycle);
          packet_queued = 1'b1;
        end
      join_none
      apb_access(1'b1, REG_CTRL, {30'd0, 1'b1, rec_enable(new_record)});
      wait (packet_queued);
      apply_time = apb_complete_time;
      wait_apply("racing apply");
      active_cfg = rec_cfg(new_record);

      // A symbol well after the apply uses the new configuration
      wait_ingest_idle();
      beat_time = sym_input_start_time[seq];
      void'(send_record(new_record));
      wait_outputs();
      symbols_counted += 2;

      if (sym_match[seq][GRID] == 2'b01)
        outcome[0]++;
      else if (sym_match[seq][GRID] == 2'b10)
        outcome[1]++;
      // The copy is taken 2 to 4 cycles after the write and active within 5
      if (beat_time < apply_time + 2.0 * period && (sym_match[seq][GRID] | sym_match[seq][EST]) == 2'b10)
        fail($sformatf("%s took the new configuration with its first beat %0.1f cycles after APPLY",
                       symbol_name(seq), (beat_time - apply_time) / period));
      if (beat_time > apply_time + 6.0 * period && (sym_match[seq][GRID] | sym_match[seq][EST]) == 2'b01)
        fail($sformatf("%s kept the old configuration with its first beat %0.1f cycles after APPLY",
                       symbol_name(seq), (beat_time - apply_time) / period));
      $display("apply race: first beat %0.1f cycles after APPLY, %s configuration",
               (beat_time - apply_time) / period, outcome_name(sym_match[seq][GRID]));
    end
    for (int p = 0; p < pairs && p < 2; p++)
      apply_during_packet(SUITE_APPLY_FIRST + 2 * p, SUITE_APPLY_FIRST + 2 * p + 1,
                          SUITE_APPLY_FIRST + 2 * ((p + 1) % pairs));
    check_symbols("apply race");
    $display("apply race: %0d old, %0d new", outcome[0], outcome[1]);
    if (outcome[0] == 0 || outcome[1] == 0)
      fail("apply race: the offsets did not reach both outcomes");
  endtask

  // ---------------------------------------------------------------------------
  // Test: transfers at the reset edges
  // ---------------------------------------------------------------------------

  localparam int          RESET_EDGE_LOW   = 8;
  localparam logic [31:0] RESET_EDGE_SWEEP = 32'h0000_0304;

  bit  edge_access_before;
  int  edge_access_done;

  // apb_rst_n falls between two edges and stays low for RESET_EDGE_LOW cycles.
  // The access phase ends at edge access_edge after the fall, or waits
  // through the reset.
  task automatic access_at_reset_edge(input bit write, input logic [11:0] address,
                                      input logic [31:0] data, input int access_edge);
    real  fall_time;
    logic released;

    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    fall_time = $realtime;
    released  = 1'b0;
    fork
      begin
        repeat (RESET_EDGE_LOW) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        released  = 1'b1;
      end
    join_none
    repeat (access_edge - 2) @(negedge apb_clk);
    apb_access(write, address, data, 1'b1, 1'b1);
    edge_access_before = apb_completed && !released;
    edge_access_done   = $rtoi((apb_complete_time - fall_time) / APB_PERIOD_NS + 1.0);
    wait (released);
    wait_apb_cycles(4);
    symbols_counted = 0;
    if (!apb_completed)
      fail($sformatf("reset edge: APB %s of 0x%03h with its access phase at apb_clk edge %0d never completed",
                     access_name(write), address, access_edge));
    else if (apb_error)
      fail($sformatf("reset edge: APB %s of 0x%03h completed at apb_clk edge %0d with PSLVERR",
                     access_name(write), address, edge_access_done));
  endtask

  // The configuration before the APPLY has ENABLE = 0, so a lost APPLY shows
  // as a packet that is discarded instead of processed.
  task automatic expect_apply_used(input int seq, input string what);
    longint limit;
    wait_ingest_idle();
    limit = cycle + 4000;
    while (sym_beats[seq][GRID] == 0 && sym_beats[seq][EST] == 0 && cycle < limit)
      @(posedge clk);
    if (sym_beats[seq][GRID] == 0 && sym_beats[seq][EST] == 0) begin
      fail($sformatf("reset edge: APPLY completed without PSLVERR at apb_clk edge %0d (%s), but the next packet was discarded under the old configuration",
                     edge_access_done, what));
      next_symbol  = '{symbols_expected, symbols_expected};
      active_cfg   = CFG_DEFAULT;
      return;
    end
    wait_outputs();
    symbols_counted++;
    check_symbols({"symbol after an APPLY ", what});
  endtask

  task automatic test_reset_edge();
    int          r;
    int          seq;
    int          last_beat_edge;
    logic [7:0]  tuser;
    logic [31:0] value;

    r = quick_record();

    // Compute reset with the FFT offering a beat in every cycle
    ensure_config(rec_cfg(r));
    wait_idle();
    queue_packet(r, -1, GROUPS, GROUPS - 1, rec_tuser(r), 0);
    while (ingest_beat < 100)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    last_beat_edge = 0;
    for (int k = 1; k <= RESET_EDGE_LOW; k++) begin
      @(posedge clk);
      if (!s_axis_tvalid)
        fail($sformatf("reset edge: s_axis_tvalid low at clk edge %0d after the fall of rst_n", k));
      if (s_axis_tvalid && s_axis_tready)
        last_beat_edge = k;
      @(negedge clk);
    end
    rst_n = 1'b1;
    active_cfg   = CFG_DEFAULT;
    active_known = 1'b1;
    $display("reset edge: last beat taken at clk edge %0d after the fall of rst_n", last_beat_edge);
    if (last_beat_edge == 0)
      fail("reset edge: no beat was transferred after the fall of rst_n");

    // Rest of the packet consumed as a new one, then normal traffic
    wait_ingest_idle();
    reg_expect(REG_STATUS, 32'h0000_0004, "STATUS.CORE_RESET after the compute reset", 32'h0000_0306);
    check_errors(1'b0, 1'b0, "packet cut by the compute reset");
    ensure_config(rec_cfg(r));
    void'(send_record(r));
    wait_outputs();
    symbols_counted++;
    check_symbols("symbol after the compute reset");

    // APPLY with its access phase at each edge around the register reset
    for (int access_edge = 2; access_edge <= 5; access_edge++) begin
      ensure_config(CFG_DEFAULT);
      wait_idle();
      write_shadow(rec_cfg(r));
      access_at_reset_edge(1'b1, REG_CTRL, 32'h0000_0003, access_edge);
      $display("reset edge: APPLY with its access phase at apb_clk edge %0d completed at edge %0d",
               access_edge, edge_access_done);

      // Completed while apb_rst_n was low: the written configuration is used
      if (edge_access_before) begin
        check_register_defaults("registers after an APPLY completed while apb_rst_n was low");
        active_cfg = rec_cfg(r);
        expect_apply_used(send_record(r), "while apb_rst_n was low");
        continue;
      end

      // Held through the reset: the reset shadow with ENABLE = 1 is used,
      // which a non-CRS symbol shows by passing through
      wait_apply("APPLY held through the register reset");
      reg_expect(REG_CTRL, 32'h0000_0001, "CTRL after an APPLY held through the register reset");
      reg_expect(REG_SWEEP, RESET_SWEEP, "SWEEP after an APPLY held through the register reset");
      active_cfg = CFG_DEFAULT | 1;
      tuser      = rec_tuser(r);
      tuser[7:5] = 3'd2;
      seq = expect_symbol(r, NO_RECORD, tuser, 1'b1);
      queue_packet(r, seq, GROUPS, GROUPS - 1, tuser, 0);
      expect_apply_used(seq, "held through the register reset");
      check_errors(1'b0, 1'b1, "non-CRS symbol after the register reset");
    end

    // Read with its access phase at each edge around the register reset
    for (int access_edge = 2; access_edge <= 5; access_edge++) begin
      reg_write(REG_SWEEP, RESET_EDGE_SWEEP);
      access_at_reset_edge(1'b0, REG_SWEEP, 32'd0, access_edge);
      value = edge_access_before ? RESET_EDGE_SWEEP : RESET_SWEEP;
      if (apb_completed && apb_read_data != value)
        fail($sformatf("reset edge: read of SWEEP completed at apb_clk edge %0d returned 0x%08h, expected 0x%08h",
                       edge_access_done, apb_read_data, value));
      $display("reset edge: read with its access phase at apb_clk edge %0d completed at edge %0d, data 0x%08h",
               access_edge, edge_access_done, apb_read_data);
      reg_expect(REG_SWEEP, RESET_SWEEP, "SWEEP after the register reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: SYMBOLS across its wrap
  // ---------------------------------------------------------------------------

  // Symbol errors run the output sweep only, so they are the shortest symbols.
  // The symbol bookkeeping holds MAX_SYMBOLS entries and is reused after each
  // batch, once every output of the batch has been compared.
  function automatic bit symbols_checkpoint(input int count);
    return count % 256 == 0 || count inside {8191, 8193, 65535, 65537};
  endfunction

  task automatic test_symbols_wrap();
    int          r;
    int          total;
    int          sent;
    int          batch;
    int          seq;
    logic [7:0]  tuser;
    logic [31:0] value;

    total = 65540;
    void'($value$plusargs("symbols=%d", total));
    r = quick_record();
    ensure_config(rec_cfg(r));
    tuser      = rec_tuser(r);
    tuser[7:5] = 3'd2;

    sent = 0;
    while (sent < total) begin
      batch = 0;
      do begin
        seq = expect_symbol(r, NO_RECORD, tuser, 1'b1);
        queue_packet(r, seq, GROUPS, GROUPS - 1, tuser, 0);
        sent++;
        batch++;
      end while (!symbols_checkpoint(sent) && sent < total);
      wait_ingest_idle(400 * batch);
      wait_outputs();
      symbols_counted = sent;
      check_symbols($sformatf("symbols wrap at %0d symbols", sent));
      if (sent % 8192 == 0 || sent inside {8191, 8193, 65535, 65537} || sent == total) begin
        reg_read(REG_SYMBOLS, value);
        $display("symbols wrap: %0d symbols sent, SYMBOLS reads %0d (0x%04h)", sent, value, value);
      end

      symbols_expected = 0;
      next_symbol      = '{0, 0};
    end
    check_errors(1'b0, 1'b1, "symbols wrap");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    wait_ingest_idle();
    wait_outputs();
    wait_cycles(20);
    for (int s = 0; s < 2; s++)
      if (stream_beat[s] != 0)
        fail($sformatf("%s packet still open at the end", stream_name(s)));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  initial begin : main
    string       test;
    int unsigned seed;

    if (!$value$plusargs("test=%s", test))
      fatal("no +test given");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    load_vectors();
    $display("test %s, seed %0d, clk period %0d ps", test, seed, period_ps);

    power_up();
    case (test)
      "workload":     test_workload();
      "passes":       run_suite(SUITE_PASSES_FIRST, SUITE_PASSES_COUNT, "passes");
      "cells":        run_suite(SUITE_CELLS_FIRST, SUITE_CELLS_COUNT, "cells");
      "grid_stall":   test_stall(GRID);
      "est_stall":    test_stall(EST);
      "ingest_stall": test_ingest_stall();
      "framing":      test_framing();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "apply_race":   test_apply_race();
      "reset_edge":   test_reset_edge();
      "symbols_wrap": test_symbols_wrap();
      default:        fatal($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
