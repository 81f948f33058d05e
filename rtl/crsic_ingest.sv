// =============================================================================
// crsic_ingest.sv  Stream slave, framing and grid bank fill
// =============================================================================

module crsic_ingest import crsic_pkg::*; (
  input  logic                 clk,
  input  logic                 port_reset,
  input  logic                 reset,
  input  logic [119:0]         s_axis_tdata,
  input  logic [7:0]           s_axis_tuser,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  output logic                 s_axis_tready,
  input  logic [CFG_WIDTH-1:0] staging_cfg,
  input  logic                 staging_new,
  output logic                 grid_wr_en,
  output logic                 grid_wr_bank,
  output logic [7:0]           grid_wr_addr,
  output logic [119:0]         grid_wr_data,
  output logic                 next_valid,
  output logic                 next_bank,
  output logic [7:0]           next_tuser,
  output logic [CFG_WIDTH-1:0] next_cfg,
  output logic                 next_symbol_error,
  input  logic                 bank_done,
  output logic                 event_frame_error,
  output logic                 event_symbol_error,
  output logic                 busy
);

  localparam logic [7:0] LAST_BEAT = 8'd199;
  localparam logic [7:0] TAIL      = 8'd200;

  // -----------------------------------------------------------------------------
  // Active configuration
  // -----------------------------------------------------------------------------

  logic                 packet_open;
  logic                 config_pending;
  logic                 config_load;
  logic                 enable_next;
  logic [CFG_WIDTH-1:0] active_cfg;

  // A copy loads only at the end of a cycle with no packet open. A first beat
  // accepted in that cycle binds the value from before the load.
  assign config_load = (config_pending | staging_new) & !packet_open;
  assign enable_next = config_load ? staging_cfg[CFG_ENABLE] : active_cfg[CFG_ENABLE];

  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending <= 1'b0;
      active_cfg     <= CFG_DEFAULT;
    end else begin
      config_pending <= (config_pending | staging_new) & packet_open;
      if (config_load) begin
        active_cfg <= staging_cfg;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Framing
  // -----------------------------------------------------------------------------

  logic       packet_store;
  logic [7:0] beat_count;
  logic       accept;
  logic       beat_store;
  logic       beat_write;
  logic       symbol_end;
  logic       packet_start;
  logic       store_start;
  logic       symbol_stored;
  logic       symbol_dropped;
  logic [2:0] symbol_index;
  logic       symbol_invalid;

  assign accept         = s_axis_tvalid & s_axis_tready;
  assign beat_store     = (packet_open ? packet_store : active_cfg[CFG_ENABLE]) & (beat_count != TAIL);
  assign symbol_end     = beat_count == LAST_BEAT;
  assign packet_start   = accept & !packet_open;
  assign beat_write     = accept & beat_store;
  assign store_start    = packet_start & active_cfg[CFG_ENABLE];
  assign symbol_stored  = beat_write & symbol_end;
  assign symbol_dropped = beat_write & s_axis_tlast & !symbol_end;
  assign symbol_index   = s_axis_tuser[7:5];
  assign symbol_invalid = (symbol_index != 3'd0) & (symbol_index != 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open  <= 1'b0;
      packet_store <= 1'b0;
      beat_count   <= 8'd0;
    end else if (accept) begin
      packet_open <= !s_axis_tlast;
      if (packet_start) begin
        packet_store <= active_cfg[CFG_ENABLE];
      end
      if (s_axis_tlast) begin
        beat_count <= 8'd0;
      end else if (beat_count != TAIL) begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Bank states
  // -----------------------------------------------------------------------------

  logic       write_bank;
  logic       read_bank;
  logic [1:0] bank_used;
  logic [1:0] bank_full;
  logic [1:0] write_onehot;
  logic [1:0] read_onehot;
  logic [1:0] grid_onehot;
  logic [1:0] bank_claim;
  logic [1:0] bank_release;
  logic [1:0] bank_written;
  logic [1:0] bank_retire;

  assign write_onehot = {write_bank, !write_bank};
  assign read_onehot  = {read_bank, !read_bank};
  assign grid_onehot  = {grid_wr_bank, !grid_wr_bank};

  // A bank is FILL while used and not full, and FULL only once its last word
  // has been written, so the engine never reads a bank ahead of ingest.
  assign bank_claim   = write_onehot & {2{store_start}};
  assign bank_release = write_onehot & {2{symbol_dropped}};
  assign bank_written = grid_onehot & {2{grid_wr_en & (grid_wr_addr == LAST_BEAT)}};
  assign bank_retire  = read_onehot & {2{bank_done}};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
      bank_used  <= 2'b00;
      bank_full  <= 2'b00;
    end else begin
      if (symbol_stored) begin
        write_bank <= !write_bank;
      end
      if (bank_done) begin
        read_bank <= !read_bank;
      end
      bank_used <= (bank_used | bank_claim) & ~bank_release & ~bank_retire;
      bank_full <= (bank_full | bank_written) & ~bank_retire;
    end
  end

  assign next_valid = bank_full[read_bank];
  assign next_bank  = read_bank;

  // -----------------------------------------------------------------------------
  // Ready
  // -----------------------------------------------------------------------------

  logic [1:0] bank_free_next;
  logic       ready_without_beat;
  logic       ready_after_last;

  assign bank_free_next     = ~bank_used | bank_retire;
  assign ready_without_beat = packet_open | bank_free_next[write_bank] | !enable_next;
  assign ready_after_last   = !enable_next
                            | (beat_store ? (!symbol_end | bank_free_next[!write_bank])
                                          : bank_free_next[write_bank]);

  // Both candidates depend on state only, so the late TVALID and TLAST reach
  // the flop through one gate and a mux.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
    end else if (accept) begin
      s_axis_tready <= !s_axis_tlast | ready_after_last;
    end else begin
      s_axis_tready <= ready_without_beat;
    end
  end

  // -----------------------------------------------------------------------------
  // Symbol context per bank
  // -----------------------------------------------------------------------------

  logic [1:0][7:0]           bank_tuser;
  logic [1:0][CFG_WIDTH-1:0] bank_cfg;
  logic [1:0]                bank_symbol_error;

  for (genvar b = 0; b < 2; b++) begin : g_context
    always_ff @(posedge clk) begin
      if (bank_claim[b]) begin
        bank_tuser[b]        <= s_axis_tuser;
        bank_cfg[b]          <= active_cfg;
        bank_symbol_error[b] <= symbol_invalid;
      end
    end
  end

  assign next_tuser        = bank_tuser[read_bank];
  assign next_cfg          = bank_cfg[read_bank];
  assign next_symbol_error = bank_symbol_error[read_bank];

  // -----------------------------------------------------------------------------
  // Grid write
  // -----------------------------------------------------------------------------

  // The address and bank are reset because an unknown address corrupts the
  // whole memory array.
  always_ff @(posedge clk) begin
    if (reset) begin
      grid_wr_en   <= 1'b0;
      grid_wr_bank <= 1'b0;
      grid_wr_addr <= 8'd0;
    end else begin
      grid_wr_en <= beat_write;
      if (beat_write) begin
        grid_wr_bank <= write_bank;
        grid_wr_addr <= beat_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      grid_wr_data <= s_axis_tdata;
    end
  end

  // -----------------------------------------------------------------------------
  // Events and status
  // -----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      event_frame_error  <= 1'b0;
      event_symbol_error <= 1'b0;
      busy               <= 1'b0;
    end else begin
      event_frame_error  <= beat_write & (s_axis_tlast ^ symbol_end);
      event_symbol_error <= store_start & symbol_invalid;
      busy               <= packet_open | (|bank_used);
    end
  end

endmodule
