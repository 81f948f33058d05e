# =============================================================================
# breakdown.tcl  Power of every instance over one VCD window
# =============================================================================

foreach library $::env(IDLE_POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(IDLE_POWER_NETLIST)
link_design crsic
read_sdc $::env(IDLE_POWER_SDC)
read_spef $::env(IDLE_POWER_SPEF)

read_vcd -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_VCD)
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells *] -digits 6 > $::env(IDLE_POWER_INSTANCES)
puts "breakdown_tcl: done"
