// =============================================================================
// crsic_apb_regs.sv  APB3 register file and configuration shadow
// =============================================================================

module crsic_apb_regs import crsic_pkg::*; #(
  parameter int NUM_CELLS = 4
) (
  input  logic                 apb_clk,
  input  logic                 apb_port_reset,
  input  logic                 apb_reset,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic [CFG_WIDTH-1:0] shadow_cfg,
  output logic                 apply_start,
  input  logic                 apply_pending,
  input  logic                 symbol_done_apb,
  input  logic                 frame_error_apb,
  input  logic                 symbol_error_apb,
  input  logic                 busy_apb,
  input  logic                 core_reset_apb
);

  // -----------------------------------------------------------------------------
  // Register map
  // -----------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_SWEEP   = 12'h008;
  localparam logic [11:0] ADDR_DAMP12  = 12'h00C;
  localparam logic [11:0] ADDR_DAMP34  = 12'h010;
  localparam logic [11:0] ADDR_CELL    = 12'h020;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h030;

  localparam int REG_CTRL   = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_SWEEP  = 2;
  localparam int REG_DAMP12 = 3;
  localparam int REG_DAMP34 = 4;
  localparam int REG_CELL   = 5;
  localparam int REG_COUNT  = 9;

  localparam logic [8:0] DAMP_MAX    = 9'd256;
  localparam logic [8:0] CELL_ID_MAX = 9'd503;

  // -----------------------------------------------------------------------------
  // Address decode and field checks
  // -----------------------------------------------------------------------------

  logic [REG_COUNT-1:0] select;
  logic [3:0]           select_cell;
  logic                 select_symbols;
  logic                 mapped;
  logic [REG_COUNT-1:0] legal;
  logic                 locked;
  logic [REG_COUNT-1:0] write_accept;
  logic                 access_error;

  for (genvar c = 0; c < 4; c++) begin : g_select
    assign select_cell[c] = (c < NUM_CELLS) && (apb_paddr == ADDR_CELL + 12'(4 * c));
  end

  assign select         = {select_cell,
                           apb_paddr == ADDR_DAMP34,
                           apb_paddr == ADDR_DAMP12,
                           apb_paddr == ADDR_SWEEP,
                           apb_paddr == ADDR_STATUS,
                           apb_paddr == ADDR_CTRL};
  assign select_symbols = apb_paddr == ADDR_SYMBOLS;
  assign mapped         = (|select) | select_symbols;

  // Range rules on the write data
  logic [2:0] write_passes;
  logic [2:0] write_shift;
  logic [8:0] write_low;
  logic [8:0] write_high;
  logic [1:0] write_ports;
  logic       sweep_legal;
  logic       damp_legal;
  logic       cell_legal;

  assign write_passes = apb_pwdata[2:0];
  assign write_shift  = apb_pwdata[10:8];
  assign write_low    = apb_pwdata[8:0];
  assign write_high   = apb_pwdata[24:16];
  assign write_ports  = apb_pwdata[17:16];

  assign sweep_legal = (write_passes != 3'd0) & (write_passes <= 3'd4)
                     & (write_shift != 3'd0) & (write_shift <= 3'd4);
  assign damp_legal  = (write_low <= DAMP_MAX) & (write_high <= DAMP_MAX);
  assign cell_legal  = (write_low <= CELL_ID_MAX) & (write_ports != 2'd3);

  assign legal = {{3{cell_legal}},
                  cell_legal & (write_ports != 2'd0),
                  damp_legal,
                  damp_legal,
                  sweep_legal,
                  2'b11};

  // Every register but STATUS holds configuration and is locked while an
  // apply is pending.
  assign locked       = apply_pending & !select[REG_STATUS];
  assign write_accept = select & legal & {REG_COUNT{apb_pwrite & !locked}};
  assign access_error = !mapped | (apb_pwrite & !(|write_accept));

  // -----------------------------------------------------------------------------
  // Access control
  // -----------------------------------------------------------------------------

  logic                 decode;
  logic                 complete;
  logic [REG_COUNT-1:0] write_select;
  logic [REG_COUNT-1:0] write_done;
  logic [31:0]          read_data;

  // Decode also runs in an access phase that finds pready low, so an access
  // caught by the end of reset completes one cycle late.
  assign decode     = apb_psel & !(apb_penable & apb_pready);
  assign complete   = apb_psel & apb_penable & apb_pready;
  assign write_done = write_select & {REG_COUNT{complete}};

  always_ff @(posedge apb_clk) begin
    if (apb_port_reset) begin
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      write_select <= '0;
    end else begin
      apb_pready <= decode;
      if (decode) begin
        apb_pslverr  <= access_error;
        write_select <= write_accept;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (decode) begin
      apb_prdata <= read_data;
    end
  end

  assign apply_start = write_done[REG_CTRL] & apb_pwdata[1];

  // -----------------------------------------------------------------------------
  // Configuration shadow
  // -----------------------------------------------------------------------------

  logic                      enable;
  logic [2:0]                passes;
  logic [2:0]                shift;
  logic [3:0][8:0]           damp;
  logic [NUM_CELLS-1:0][8:0] cell_id;
  logic [NUM_CELLS-1:0][1:0] cell_ports;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      enable <= CFG_DEFAULT[CFG_ENABLE];
      passes <= CFG_DEFAULT[CFG_PASSES +: 3];
      shift  <= CFG_DEFAULT[CFG_SHIFT +: 3];
      damp   <= CFG_DEFAULT[CFG_DAMP +: 36];
    end else begin
      if (write_done[REG_CTRL]) begin
        enable <= apb_pwdata[0];
      end
      if (write_done[REG_SWEEP]) begin
        passes <= write_passes;
        shift  <= write_shift;
      end
      if (write_done[REG_DAMP12]) begin
        damp[0] <= write_low;
        damp[1] <= write_high;
      end
      if (write_done[REG_DAMP34]) begin
        damp[2] <= write_low;
        damp[3] <= write_high;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    for (int c = 0; c < NUM_CELLS; c++) begin
      if (apb_reset) begin
        cell_id[c]    <= CFG_DEFAULT[CFG_CELL_ID + 9 * c +: 9];
        cell_ports[c] <= CFG_DEFAULT[CFG_CELL_PORTS + 2 * c +: 2];
      end else if (write_done[REG_CELL + c]) begin
        cell_id[c]    <= write_low;
        cell_ports[c] <= write_ports;
      end
    end
  end

  // Untracked cell slots keep their defaults
  always_comb begin
    shadow_cfg                  = CFG_DEFAULT;
    shadow_cfg[CFG_ENABLE]      = enable;
    shadow_cfg[CFG_PASSES +: 3] = passes;
    shadow_cfg[CFG_SHIFT +: 3]  = shift;
    shadow_cfg[CFG_DAMP +: 36]  = damp;
    for (int c = 0; c < NUM_CELLS; c++) begin
      shadow_cfg[CFG_CELL_ID + 9 * c +: 9]    = cell_id[c];
      shadow_cfg[CFG_CELL_PORTS + 2 * c +: 2] = cell_ports[c];
    end
  end

  // -----------------------------------------------------------------------------
  // Status and counter
  // -----------------------------------------------------------------------------

  logic        frame_error;
  logic        symbol_error;
  logic [15:0] symbols;

  // A new event wins over a clear in the same cycle, so none is lost.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      frame_error  <= 1'b0;
      symbol_error <= 1'b0;
      symbols      <= 16'd0;
    end else begin
      if (frame_error_apb) begin
        frame_error <= 1'b1;
      end else if (write_done[REG_STATUS] & apb_pwdata[8]) begin
        frame_error <= 1'b0;
      end
      if (symbol_error_apb) begin
        symbol_error <= 1'b1;
      end else if (write_done[REG_STATUS] & apb_pwdata[9]) begin
        symbol_error <= 1'b0;
      end
      if (symbol_done_apb) begin
        symbols <= symbols + 16'd1;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Read data
  // -----------------------------------------------------------------------------

  logic [1:0]  cell_index;
  logic [31:0] ctrl_word;
  logic [31:0] status_word;
  logic [31:0] sweep_word;
  logic [31:0] damp12_word;
  logic [31:0] damp34_word;
  logic [31:0] cell_word;
  logic [31:0] symbols_word;

  assign cell_index   = apb_paddr[3:2];
  assign ctrl_word    = {30'd0, apply_pending, enable};
  assign status_word  = {22'd0, symbol_error, frame_error, 5'd0, core_reset_apb, apply_pending, busy_apb};
  assign sweep_word   = {21'd0, shift, 5'd0, passes};
  assign damp12_word  = {7'd0, damp[1], 7'd0, damp[0]};
  assign damp34_word  = {7'd0, damp[3], 7'd0, damp[2]};
  assign cell_word    = {14'd0, cell_ports[cell_index], 7'd0, cell_id[cell_index]};
  assign symbols_word = {16'd0, symbols};

  assign read_data = ({32{select[REG_CTRL]}} & ctrl_word)
                   | ({32{select[REG_STATUS]}} & status_word)
                   | ({32{select[REG_SWEEP]}} & sweep_word)
                   | ({32{select[REG_DAMP12]}} & damp12_word)
                   | ({32{select[REG_DAMP34]}} & damp34_word)
                   | ({32{|select_cell}} & cell_word)
                   | ({32{select_symbols}} & symbols_word);

  // Write data bits that no field uses
  logic unused_pwdata;

  assign unused_pwdata = ^{apb_pwdata[31:25], apb_pwdata[15:11]};

endmodule
