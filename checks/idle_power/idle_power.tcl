# =============================================================================
# idle_power.tcl  Power of the netlist over one VCD window
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach library $::env(IDLE_POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(IDLE_POWER_NETLIST)
link_design crsic
read_sdc $::env(IDLE_POWER_SDC)

if {$::env(IDLE_POWER_SPEF) ne ""} {
  read_spef $::env(IDLE_POWER_SPEF)
}

# -----------------------------------------------------------------------------
# Activity and power
# -----------------------------------------------------------------------------

read_vcd -scope $::env(IDLE_POWER_SCOPE) $::env(IDLE_POWER_VCD)
report_activity_annotation
report_power -digits 6
puts "idle_power_tcl: done"
