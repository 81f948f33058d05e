# =============================================================================
# budgets.sdc  Ingest budget of the bad timing model
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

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

set_input_delay  {*}$clk_ports -max 376 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay  {*}$clk_ports -min   0 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$clk_ports -max 376 [get_ports s_axis_tready]
set_output_delay {*}$clk_ports -min   0 [get_ports s_axis_tready]
