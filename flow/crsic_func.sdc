# =============================================================================
# crsic_func.sdc  Functional mode constraints
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period  941 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup  28 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold    8 [get_clocks apb_clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its delays and its setup and hold
# checks are all derated by 10%. A -cell_delay derate leaves the checks alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]
set_load  4 [get_ports s_axis_*]

# -----------------------------------------------------------------------------
# Ingest (clk)
# -----------------------------------------------------------------------------

set clk_ports [at_mean_arrival clk]

set_input_delay  {*}$clk_ports -max 376 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$clk_ports -min   0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$clk_ports -max 376 [get_ports s_axis_tready]
set_output_delay {*}$clk_ports -min   0 [get_ports s_axis_tready]

# -----------------------------------------------------------------------------
# Cleaned grid (clk)
# -----------------------------------------------------------------------------

set_output_delay {*}$clk_ports -max 470 [get_ports {m_grid_tdata* m_grid_tuser* m_grid_tvalid m_grid_tlast}]
set_output_delay {*}$clk_ports -min   0 [get_ports {m_grid_tdata* m_grid_tuser* m_grid_tvalid m_grid_tlast}]
set_input_delay  {*}$clk_ports -max 470 [get_ports m_grid_tready]
set_input_delay  {*}$clk_ports -min   0 [get_ports m_grid_tready]

# -----------------------------------------------------------------------------
# Estimates (clk)
# -----------------------------------------------------------------------------

set_output_delay {*}$clk_ports -max 423 [get_ports {m_est_tdata* m_est_tuser* m_est_tvalid m_est_tlast}]
set_output_delay {*}$clk_ports -min   0 [get_ports {m_est_tdata* m_est_tuser* m_est_tvalid m_est_tlast}]
set_input_delay  {*}$clk_ports -max 423 [get_ports m_est_tready]
set_input_delay  {*}$clk_ports -min   0 [get_ports m_est_tready]

# -----------------------------------------------------------------------------
# Register port (apb_clk)
# -----------------------------------------------------------------------------

set apb_ports [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_ports -max 2500 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay  {*}$apb_ports -min    0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb_ports -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_ports -min    0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# -----------------------------------------------------------------------------
# Scan (both clocks)
# -----------------------------------------------------------------------------

# The last chain holds the apb_clk registers and the others the clk
# registers.
set scan_chains  [llength [get_ports scan_in*]]
set apb_chain    [expr {$scan_chains - 1}]
set clk_scan_in  {}
set clk_scan_out {}
for {set i 0} {$i < $apb_chain} {incr i} {
  lappend clk_scan_in  [get_ports scan_in\[$i\]]
  lappend clk_scan_out [get_ports scan_out\[$i\]]
}

set_input_delay  {*}$clk_ports -max  376 [get_ports scan_en]
set_input_delay  {*}$clk_ports -min    0 [get_ports scan_en]

set_input_delay  {*}$clk_ports -max  376 $clk_scan_in
set_input_delay  {*}$clk_ports -min    0 $clk_scan_in
set_output_delay {*}$clk_ports -max  376 $clk_scan_out
set_output_delay {*}$clk_ports -min    0 $clk_scan_out

set_input_delay  {*}$apb_ports -max 2000 [get_ports scan_in\[$apb_chain\]]
set_input_delay  {*}$apb_ports -min    0 [get_ports scan_in\[$apb_chain\]]
set_output_delay {*}$apb_ports -max 2000 [get_ports scan_out\[$apb_chain\]]
set_output_delay {*}$apb_ports -min    0 [get_ports scan_out\[$apb_chain\]]

# scan_en is referred to clk. Its apb_clk endpoints are bounded instead,
# because the two clocks have no common edge.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_clk]
# Hold against apb_clk has no meaning for a port that is static in capture.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks apb_clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and apb_rst_n are asynchronous and reach only the first stage of
# their reset synchroniser, which samples assertion and release alike.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# Same bound for the APB reset.
set_max_delay 941 -ignore_clock_latency -from [get_ports apb_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports apb_rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and apb_clk
# -----------------------------------------------------------------------------

set clk_synchronisers [get_pins {
  u_config_cdc.u_apply_request_sync.stage1*/D
  u_config_cdc.u_event_ack_sync.stage1*/D
}]
set apb_synchronisers [get_pins {
  u_config_cdc.u_apply_ack_sync.stage1*/D
  u_config_cdc.u_event_request_sync.stage1*/D
  u_config_cdc.u_status_sync.stage1*/D
}]
set staging [get_pins staging_cfg*/D]

# Apply and event handshakes and status levels into two-flop synchronisers.
# One clk period keeps each bit's delay well inside a synchroniser cycle.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to $clk_synchronisers
# Hold across asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to $clk_synchronisers

# Same bound in the other direction.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronisers
# Hold across asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to $apb_synchronisers

# Qualified configuration copy. The shadow is held from the APPLY write
# until the acknowledge returns, and staging loads on the synchronised
# request two to four clk cycles after the write, so one clk period of
# delay leaves the copy settled before it is taken.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to $staging
# The shadow does not change around the load, so hold has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to $staging
