// =============================================================================
// crsic_xcheck_tb.sv  Four-state power-up testbench
// =============================================================================

`timescale 1ns/1ps

module crsic_xcheck_tb;

  localparam real CLK_HIGH_NS        = 0.470;
  localparam real CLK_LOW_NS         = 0.471;
  localparam real APB_HALF_NS        = 2.5;
  localparam real APB_PHASE_NS       = 1.3;
  localparam int  RESET_CYCLES       = 4;
  localparam int  RELEASE_LIMIT      = 16;
  localparam int  CHECK_DELAY_CYCLES = 2;
  localparam int  SYMBOL_BEATS       = 200;
  localparam int  BEAT_LIMIT         = 2000;
  localparam int  OUTPUT_LIMIT       = 20000;
  localparam int  APB_WAIT_LIMIT     = 16;
  localparam int  POLL_LIMIT         = 64;
  localparam int  IDLE_CYCLES        = 256;
  localparam int  PRINT_LIMIT        = 10;
  localparam real WATCHDOG_NS        = 200000.0;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h030;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         apb_clk       = 1'b0;
  logic         apb_rst_n     = 1'b0;
  logic [119:0] s_axis_tdata  = '0;
  logic [7:0]   s_axis_tuser  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         m_grid_tready = 1'b1;
  logic         m_est_tready  = 1'b1;
  logic [11:0]  apb_paddr     = '0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [31:0]  apb_pwdata    = '0;
  logic         scan_en       = 1'b0;

  // Outputs are read through the instance, so the bench follows the top's
  // scan width without overriding it.
  crsic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (),
    .m_grid_tdata  (),
    .m_grid_tuser  (),
    .m_grid_tvalid (),
    .m_grid_tlast  (),
    .m_grid_tready (m_grid_tready),
    .m_est_tdata   (),
    .m_est_tuser   (),
    .m_est_tvalid  (),
    .m_est_tlast   (),
    .m_est_tready  (m_est_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  int clk_cycle = 0;
  int apb_cycle = 0;

  initial begin : compute_clock
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin : register_clock
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(posedge apb_clk) begin
    apb_cycle++;
  end

  initial begin : compute_reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin : register_reset
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int  control_unknown = 0;
  int  gate_unknown    = 0;
  int  macro_unknown   = 0;
  int  read_unknown    = 0;
  int  failures        = 0;
  int  printed         = 0;
  bit  end_reached     = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (printed < PRINT_LIMIT) begin
      $display("xcheck: FAIL at %0.3f ns: %s", $realtime, message);
      printed++;
    end
  endtask

  task automatic abandon(input string message);
    fail(message);
    summary();
  endtask

  task automatic report_gate(input string name, input logic [1:0] pins);
    gate_unknown++;
    fail($sformatf("clock gate %s has ENA,SE = %b at a rising CLK", name, pins));
  endtask

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  bit core_reset_seen   = 1'b0;
  bit apb_reset_seen    = 1'b0;
  int core_reset_start  = -1;
  int apb_reset_start   = -1;
  int core_release      = -1;
  int apb_release       = -1;
  int core_last_unknown = -1;
  int apb_last_unknown  = -1;
  bit core_checking     = 1'b0;
  bit apb_checking      = 1'b0;

  function automatic string core_controls();
    string text = "";
    if ($isunknown(dut.s_axis_tready)) text = {text, $sformatf(" s_axis_tready=%b", dut.s_axis_tready)};
    if ($isunknown(dut.m_grid_tvalid)) text = {text, $sformatf(" m_grid_tvalid=%b", dut.m_grid_tvalid)};
    if ($isunknown(dut.m_grid_tlast))  text = {text, $sformatf(" m_grid_tlast=%b", dut.m_grid_tlast)};
    if ($isunknown(dut.m_est_tvalid))  text = {text, $sformatf(" m_est_tvalid=%b", dut.m_est_tvalid)};
    if ($isunknown(dut.m_est_tlast))   text = {text, $sformatf(" m_est_tlast=%b", dut.m_est_tlast)};
    if ($isunknown(dut.scan_out))      text = {text, $sformatf(" scan_out=%b", dut.scan_out)};
    return text;
  endfunction

  function automatic string apb_controls();
    string text = "";
    if ($isunknown(dut.apb_pready))  text = {text, $sformatf(" apb_pready=%b", dut.apb_pready)};
    if ($isunknown(dut.apb_pslverr)) text = {text, $sformatf(" apb_pslverr=%b", dut.apb_pslverr)};
    return text;
  endfunction

  // Outputs come from flops that change on the rising edge, so the falling
  // edge sees every cycle's settled value.
  always @(negedge clk) begin
    string unknown;
    if (dut.reset === 1'b1 && !core_reset_seen) begin
      core_reset_seen  = 1'b1;
      core_reset_start = clk_cycle;
    end
    if (core_reset_seen && core_release < 0 && dut.reset === 1'b0) begin
      core_release = clk_cycle;
    end
    if (core_release >= 0 && clk_cycle >= core_release + CHECK_DELAY_CYCLES) begin
      core_checking = 1'b1;
    end
    unknown = core_controls();
    if (unknown != "") begin
      core_last_unknown = clk_cycle;
      if (core_checking) begin
        control_unknown++;
        fail($sformatf("clk cycle %0d:%s", clk_cycle, unknown));
      end
    end
  end

  always @(negedge apb_clk) begin
    string unknown;
    if (dut.apb_reset === 1'b1 && !apb_reset_seen) begin
      apb_reset_seen  = 1'b1;
      apb_reset_start = apb_cycle;
    end
    if (apb_reset_seen && apb_release < 0 && dut.apb_reset === 1'b0) begin
      apb_release = apb_cycle;
    end
    if (apb_release >= 0 && apb_cycle >= apb_release + CHECK_DELAY_CYCLES) begin
      apb_checking = 1'b1;
    end
    unknown = apb_controls();
    if (unknown != "") begin
      apb_last_unknown = apb_cycle;
      if (apb_checking) begin
        control_unknown++;
        fail($sformatf("apb_clk cycle %0d:%s", apb_cycle, unknown));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro controls
  // ---------------------------------------------------------------------------

  // The macro model corrupts its whole array on an unknown address or write
  // enable, and returns X after a cycle with an unknown chip enable.
  task automatic check_macro(input string name, input logic ce, input logic we, input logic [7:0] addr);
    if ($isunknown(ce) || (ce && $isunknown({we, addr}))) begin
      macro_unknown++;
      fail($sformatf("%s has ce=%b we=%b addr=%h at a rising clk", name, ce, we, addr));
    end
  endtask

  always @(posedge clk) begin
    if (core_checking) begin
      check_macro("u_sram_g0",  dut.u_sram_g0.ce,  dut.u_sram_g0.we,  dut.u_sram_g0.addr);
      check_macro("u_sram_g1",  dut.u_sram_g1.ce,  dut.u_sram_g1.we,  dut.u_sram_g1.addr);
      check_macro("u_sram_ea0", dut.u_sram_ea0.ce, dut.u_sram_ea0.we, dut.u_sram_ea0.addr);
      check_macro("u_sram_ea1", dut.u_sram_ea1.ce, dut.u_sram_ea1.we, dut.u_sram_ea1.addr);
      check_macro("u_sram_eb0", dut.u_sram_eb0.ce, dut.u_sram_eb0.we, dut.u_sram_eb0.addr);
      check_macro("u_sram_eb1", dut.u_sram_eb1.ce, dut.u_sram_eb1.we, dut.u_sram_eb1.addr);
      check_macro("u_sram_fs0", dut.u_sram_fs0.ce, dut.u_sram_fs0.we, dut.u_sram_fs0.addr);
      check_macro("u_sram_fs1", dut.u_sram_fs1.ce, dut.u_sram_fs1.we, dut.u_sram_fs1.addr);
    end
  end

  // ---------------------------------------------------------------------------
  // Output streams
  // ---------------------------------------------------------------------------

  int grid_beats         = 0;
  int est_beats          = 0;
  int grid_last_beat     = -1;
  int est_last_beat      = -1;
  int grid_unknown_beats = 0;
  int est_unknown_beats  = 0;

  always @(posedge clk) begin
    if (core_checking && dut.m_grid_tvalid === 1'b1 && m_grid_tready) begin
      if (dut.m_grid_tlast === 1'b1 && grid_last_beat < 0) grid_last_beat = grid_beats;
      if ($isunknown({dut.m_grid_tuser, dut.m_grid_tdata})) grid_unknown_beats++;
      grid_beats++;
    end
    if (core_checking && dut.m_est_tvalid === 1'b1 && m_est_tready) begin
      if (dut.m_est_tlast === 1'b1 && est_last_beat < 0) est_last_beat = est_beats;
      if ($isunknown({dut.m_est_tuser, dut.m_est_tdata})) est_unknown_beats++;
      est_beats++;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;

  // Signals change on the falling edge of apb_clk.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (dut.apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        abandon($sformatf("APB access to 0x%03h did not complete", address));
      end
    end
    read_data  = dut.apb_prdata;
    read_error = dut.apb_pslverr;
    if (!write && $isunknown(read_data)) begin
      read_unknown++;
      fail($sformatf("APB read of 0x%03h returned %h", address, read_data));
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------

  function automatic logic [119:0] beat_data(input int beat);
    logic [119:0] word;
    for (int k = 0; k < 4; k++) begin
      word[30*k +: 30] = 30'(beat * 32'h9e3779b1 + k * 32'h7f4a7c15);
    end
    return word;
  endfunction

  task automatic send_symbol();
    int waited = 0;
    for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beat_data(beat);
      s_axis_tuser  = 8'h01;
      s_axis_tlast  = beat == SYMBOL_BEATS - 1;
      forever begin
        @(posedge clk);
        if (dut.s_axis_tready === 1'b1) break;
        waited++;
        if (waited > BEAT_LIMIT) begin
          abandon($sformatf("ingest stalled at beat %0d", beat));
        end
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] status_after_reset;
  logic [31:0] status_after_apply;
  logic [31:0] status_at_end;
  logic [31:0] symbols_at_end;
  int          apply_polls;
  int          symbol_polls;
  int          input_done_cycle  = -1;
  int          output_done_cycle = -1;

  initial begin : stimulus
    fork
      begin
        repeat (RELEASE_LIMIT) @(posedge clk);
        if (!core_checking) abandon("the clk domain did not leave reset");
      end
      begin
        repeat (RELEASE_LIMIT) @(posedge apb_clk);
        if (!apb_checking) abandon("the apb_clk domain did not leave reset");
      end
    join

    apb_access(1'b0, ADDR_STATUS, '0);
    status_after_reset = read_data;

    // Default configuration with ENABLE set
    apb_access(1'b1, ADDR_CTRL, 32'h3);
    if (read_error !== 1'b0) abandon("CTRL write with APPLY completed with PSLVERR");
    apply_polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0);
      apply_polls++;
      if (apply_polls > POLL_LIMIT) abandon("STATUS.PENDING did not clear");
    end while (read_data[1] !== 1'b0);
    status_after_apply = read_data;

    // One symbol of one pass
    send_symbol();
    input_done_cycle = clk_cycle;
    while (grid_beats < SYMBOL_BEATS || est_beats < SYMBOL_BEATS) begin
      @(posedge clk);
      if (clk_cycle - input_done_cycle > OUTPUT_LIMIT) begin
        abandon($sformatf("outputs stopped at %0d grid and %0d estimate beats", grid_beats, est_beats));
      end
    end
    output_done_cycle = clk_cycle;

    symbol_polls = 0;
    do begin
      apb_access(1'b0, ADDR_SYMBOLS, '0);
      symbol_polls++;
      if (symbol_polls > POLL_LIMIT) abandon("SYMBOLS did not count the symbol");
    end while (read_data[15:0] !== 16'd1);
    symbols_at_end = read_data;
    apb_access(1'b0, ADDR_STATUS, '0);
    status_at_end = read_data;

    repeat (IDLE_CYCLES) @(posedge clk);
    if (grid_last_beat != SYMBOL_BEATS - 1 || est_last_beat != SYMBOL_BEATS - 1) begin
      fail($sformatf("TLAST on grid beat %0d and estimate beat %0d", grid_last_beat, est_last_beat));
    end
    end_reached = 1'b1;
    summary();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    abandon($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  task automatic summary();
    $display("xcheck: clk reset from cycle %0d, released at cycle %0d, controls last unknown at cycle %0d, checked from cycle %0d",
             core_reset_start, core_release, core_last_unknown, core_release + CHECK_DELAY_CYCLES);
    $display("xcheck: apb_clk reset from cycle %0d, released at cycle %0d, controls last unknown at cycle %0d, checked from cycle %0d",
             apb_reset_start, apb_release, apb_last_unknown, apb_release + CHECK_DELAY_CYCLES);
    $display("xcheck: STATUS %h after reset, %h after apply (%0d polls), %h at end, SYMBOLS %h",
             status_after_reset, status_after_apply, apply_polls, status_at_end, symbols_at_end);
    $display("xcheck: beats out of %0d: grid %0d (TLAST on %0d), estimates %0d (TLAST on %0d)",
             SYMBOL_BEATS, grid_beats, grid_last_beat, est_beats, est_last_beat);
    if (output_done_cycle >= 0) begin
      $display("xcheck: last output beat %0d cycles after the last input beat", output_done_cycle - input_done_cycle);
    end
    $display("xcheck: beats with unknown data bits (not judged): grid %0d, estimates %0d", grid_unknown_beats, est_unknown_beats);
    $display("xcheck: %0d clk and %0d apb_clk cycles run, unknown control outputs %0d, clock gate enables %0d, macro controls %0d, read data %0d",
             clk_cycle, apb_cycle, control_unknown, gate_unknown, macro_unknown, read_unknown);
    if (failures == 0 && end_reached) begin
      $display("xcheck: PASS");
      $finish;
    end
    if (!end_reached) begin
      $display("xcheck: run did not reach its end");
    end
    $display("xcheck: FAIL %0d failures", failures);
    $fatal(1, "xcheck failed");
  endtask

endmodule
