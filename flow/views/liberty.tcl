# =============================================================================
# liberty.tcl  Timing model of the routed block at one corner
# =============================================================================

# With several corners in one session the fast model takes the slow
# clock-to-output, so each corner is written in a session of its own.

suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The SDC has no set_driving_cell, because write_timing_model counts the
# clock port's driver into every arc. The integrator's SDC gives the drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name crsic_$::env(VIEW_CORNER) -cell_name crsic \
  $::env(VIEW_DIR)/crsic_$::env(VIEW_CORNER).lib

# -----------------------------------------------------------------------------
# Insertion delay from the clock pins
# -----------------------------------------------------------------------------

# Mean, earliest and latest arrival at the registers, each midway between
# early and late, and the largest slew at a register clock pin, in ps.
set figures [open $::env(VIEW_WORK)/insertion_$::env(VIEW_CORNER).txt w]
foreach clock {clk apb_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  set slew 0.0
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $figures [format "%-8s mean %7.1f  earliest %7.1f  latest %7.1f  slew %6.1f  registers %d" \
    $clock [mean_clock_arrival $clock] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $slew [llength $arrivals]]
}
close $figures
