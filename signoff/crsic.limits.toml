# ==============================================================================
# crsic.limits.toml  Specification limits of the CRSIC block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM is counted at its planned 2.0 mW for IR drop.
[power]
macro_mw.fakeram_256x128 = 2.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Ingest from the abutting FFT
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Cleaned grid to the equalizer
[[timing.port]]
name      = ["m_grid_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Estimates to the equalizer
[[timing.port]]
name      = ["m_est_*"]
modes     = ["func"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]

# Register port
[[timing.port]]
name      = ["apb_p*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports in every mode
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Functional ports during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name    = ["s_axis_*"]
load_ff = 4.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Last output beat after the last input beat, four passes, outputs ready
[[goal]]
figure = "bench_max_latency_cycles"
max    = 2100

# Outline fixed at RTL freeze: 54% of the frozen RTL's routed area at 3:2,
# core 159.138 x 238.950 um, die 161.298 x 241.110 um (38,890.6 um2)
[[goal]]
figure = "die_area_um2"
min    = 38850
max    = 38900
