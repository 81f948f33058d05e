# =============================================================================
# check_timing.tcl  Hand-off SDC of one mode and corner, read by sta
# =============================================================================

regexp {^(\w+)_(\w+)$} $::env(VIEW_CHECK) -> mode corner
set sdc $::env(VIEW_DIR)/crsic_${mode}_$corner.sdc
set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_DIR)/crsic.v
link_design crsic
read_spef $::env(VIEW_DIR)/crsic_$corner.spef

# -----------------------------------------------------------------------------
# Objects
# -----------------------------------------------------------------------------

set log $::env(VIEW_WORK)/check_${mode}_${corner}_sdc.log
log_begin $log
read_sdc $sdc
log_end

set file [open $log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $file]]
close $file
foreach message $messages {
  fail "[file tail $sdc]: $message"
}

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

# Each port's worst setup and hold slack must be the one that the flow's SDC
# gives on the routed database (sdc.tcl writes them).

set file [open $::env(VIEW_WORK)/ports_${mode}_$corner.txt]
set expected [split [string trim [read $file]] \n]
close $file

set worst 0.0
foreach line $expected {
  lassign $line name setup hold
  # The database's supply ports have no place in the logic netlist.
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    if {$name ni {VDD VSS}} { fail "port $name is missing from the netlist" }
    continue
  }
  foreach side {max min} flow [list $setup $hold] {
    set view [get_property $port slack_$side]
    if {$flow eq "INF" || $view eq "INF"} {
      if {$flow ne $view} { fail "$name $side slack $view, against $flow under the flow's SDC" }
      continue
    }
    set difference [expr {abs($view - $flow)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > 0.01} {
      fail [format "%s %s slack %.2f ps, against %.2f under the flow's SDC" $name $side $view $flow]
    }
  }
}

if {$failures} {
  error "[file tail $sdc]: $failures failures"
}
puts [format "PASS  %s: no unmatched object, %d ports within %.3f ps of the flow's slack" \
  [file tail $sdc] [llength $expected] $worst]
