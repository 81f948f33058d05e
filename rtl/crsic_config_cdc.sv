// =============================================================================
// crsic_config_cdc.sv  Apply, event and status crossings between clocks
// =============================================================================

module crsic_config_cdc import crsic_pkg::*; (
  input  logic                 apb_clk,
  input  logic                 apb_reset,
  input  logic [CFG_WIDTH-1:0] shadow_cfg,
  input  logic                 apply_start,
  output logic                 apply_pending,
  output logic                 symbol_done_apb,
  output logic                 frame_error_apb,
  output logic                 symbol_error_apb,
  output logic                 busy_apb,
  output logic                 core_reset_apb,
  input  logic                 clk,
  input  logic                 reset,
  output logic [CFG_WIDTH-1:0] staging_cfg,
  output logic                 staging_new,
  input  logic                 event_symbol_done,
  input  logic                 event_frame_error,
  input  logic                 event_symbol_error,
  input  logic                 busy
);

  // -----------------------------------------------------------------------------
  // Apply request, APB side
  // -----------------------------------------------------------------------------

  logic apply_request;
  logic apply_ack;
  logic apply_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apply_request <= 1'b0;
    end else if (apply_start) begin
      apply_request <= 1'b1;
    end else if (apply_ack_sync) begin
      apply_request <= 1'b0;
    end
  end

  assign apply_pending = apply_request | apply_ack_sync;

  // Every synchroniser here has its reset tied off, so it keeps tracking the
  // other side through a local reset and never shows a reset value as a level.
  crsic_sync u_apply_ack_sync (
    .clk      (apb_clk),
    .reset    (1'b0),
    .async_in (apply_ack),
    .sync_out (apply_ack_sync)
  );

  // -----------------------------------------------------------------------------
  // Staging copy, compute side
  // -----------------------------------------------------------------------------

  logic apply_request_sync;
  logic staging_load;
  logic core_reset;

  crsic_sync u_apply_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (apply_request),
    .sync_out (apply_request_sync)
  );

  assign staging_load = apply_request_sync & !apply_ack & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_ack   <= 1'b0;
      staging_new <= 1'b0;
      core_reset  <= 1'b1;
    end else begin
      apply_ack   <= apply_request_sync;
      staging_new <= staging_load;
      if (staging_load) begin
        core_reset <= 1'b0;
      end
    end
  end

  // Qualified crossing: the shadow is held from the APPLY write until the
  // acknowledge returns, and this load falls two to four clk cycles after it.
  always_ff @(posedge clk) begin
    if (staging_load) begin
      staging_cfg <= shadow_cfg;
    end
  end

  // -----------------------------------------------------------------------------
  // Event handshakes, compute side
  // -----------------------------------------------------------------------------

  logic [2:0] event_in;
  logic [2:0] event_flag;
  logic [2:0] event_raise;
  logic [2:0] event_request;
  logic [2:0] event_ack;
  logic [2:0] event_ack_sync;

  assign event_in    = {event_symbol_error, event_frame_error, event_symbol_done};
  assign event_raise = event_flag & ~event_request & ~event_ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_flag    <= 3'b000;
      event_request <= 3'b000;
    end else begin
      event_flag    <= event_in | (event_flag & ~event_raise);
      event_request <= event_raise | (event_request & ~event_ack_sync);
    end
  end

  crsic_sync #(.WIDTH(3)) u_event_ack_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (event_ack),
    .sync_out (event_ack_sync)
  );

  // -----------------------------------------------------------------------------
  // Event handshakes, APB side
  // -----------------------------------------------------------------------------

  logic [2:0] event_request_sync;
  logic [2:0] event_seen_low;
  logic [2:0] event_pulse;

  crsic_sync #(.WIDTH(3)) u_event_request_sync (
    .clk      (apb_clk),
    .reset    (1'b0),
    .async_in (event_request),
    .sync_out (event_request_sync)
  );

  always_ff @(posedge apb_clk) begin
    event_ack <= event_request_sync;
  end

  // A request already high when the APB reset ends is acknowledged but not
  // counted, because it may have been counted before the reset.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      event_seen_low <= 3'b000;
      event_pulse    <= 3'b000;
    end else begin
      event_seen_low <= event_seen_low | ~event_request_sync;
      event_pulse    <= event_request_sync & ~event_ack & event_seen_low;
    end
  end

  assign symbol_done_apb  = event_pulse[0];
  assign frame_error_apb  = event_pulse[1];
  assign symbol_error_apb = event_pulse[2];

  // -----------------------------------------------------------------------------
  // Status levels
  // -----------------------------------------------------------------------------

  crsic_sync #(.WIDTH(2)) u_status_sync (
    .clk      (apb_clk),
    .reset    (1'b0),
    .async_in ({core_reset, busy}),
    .sync_out ({core_reset_apb, busy_apb})
  );

endmodule
