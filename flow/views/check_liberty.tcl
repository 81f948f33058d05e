# =============================================================================
# check_liberty.tcl  Timing models of the three corners, read by sta
# =============================================================================

set corners $::env(VIEW_CORNERS)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# Arcs of a model as {pin related type} -> {rise values fall values}.
proc arcs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach chunk [lrange [split [string map [list "\n    pin(" \x01] $text] \x01] 1 end] {
    regexp {^"([^"]+)"} $chunk -> pin
    foreach timing [lrange [split [string map [list "timing() \{" \x01] $chunk] \x01] 1 end] {
      # The clock tree paths name no related pin.
      if {![regexp {related_pin : "([^"]+)"} $timing -> related]} { set related $pin }
      regexp {timing_type : (\w+)} $timing -> type
      set values {}
      foreach table {cell_rise cell_fall} {
        set pattern [string map [list TABLE $table] {TABLE\([^)]*\) \{[^\}]*values\("([^"]+)"\)}]
        if {[regexp $pattern $timing -> numbers]} {
          lappend values [split [string map {" " ""} $numbers] ,]
        }
      }
      dict set found [list $pin $related $type] $values
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(VIEW_DIR)/crsic.v
link_design crsic
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_DIR)/crsic_$corner.spef
}

# The clock constraints of the hand-off SDC, without the drivers and the
# derates, which the models leave out.
set file [open $::env(VIEW_DIR)/crsic_func_[lindex $corners 0].sdc]
set lines [split [read $file] \n]
close $file
set file [open $::env(VIEW_WORK)/check_liberty.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] \n]
close $file
read_sdc $::env(VIEW_WORK)/check_liberty.sdc

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

foreach corner $corners {
  read_liberty -corner $corner $::env(VIEW_DIR)/crsic_$corner.lib
  if {[get_lib_cells -quiet crsic_$corner/crsic] eq ""} {
    fail "crsic_$corner.lib holds no cell crsic"
  }
  set model($corner) [arcs $::env(VIEW_DIR)/crsic_$corner.lib]
}

# -----------------------------------------------------------------------------
# Clock tree paths
# -----------------------------------------------------------------------------

# A model written with a driver on the clock port has it in these paths and
# in every clock arc, about 25 ps at SS.

foreach corner $corners {
  set log $::env(VIEW_WORK)/check_liberty_latency_$corner.log
  log_begin $log
  report_clock_latency -clocks clk -scenes $corner -digits 3
  log_end
  set file [open $log]
  set report [read $file]
  close $file
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $report -> earliest latest]} {
    fail "no clock latency of clk at $corner"
    continue
  }
  set tree_min [lindex [dict get $model($corner) {clk clk min_clock_tree_path}] 0 0]
  set tree_max [lindex [dict get $model($corner) {clk clk max_clock_tree_path}] 0 0]
  foreach {name lib measured} [list earliest $tree_min $earliest latest $tree_max $latest] {
    set line [format "%s clk %s: model %.2f ps, from an ideal pin %.2f ps" $corner $name $lib $measured]
    if {abs($lib - $measured) > 1.0} { fail $line } else { puts "PASS  $line" }
  }
}

# -----------------------------------------------------------------------------
# Clock-to-output by corner
# -----------------------------------------------------------------------------

# A model written with several corners loaded has the slow clock-to-output.

set order [list FF TT SS]
set before $failures
set checked 0
dict for {key tables} $model(SS) {
  if {[lindex $key 2] ne "rising_edge"} continue
  foreach faster [lrange $order 0 end-1] slower [lrange $order 1 end] {
    if {![dict exists $model($faster) $key]} {
      fail "$faster model has no arc $key"
      continue
    }
    foreach fast [concat {*}[dict get $model($faster) $key]] slow [concat {*}[dict get $model($slower) $key]] {
      if {$fast >= $slow} { fail "$key: $faster $fast ps, not below $slower $slow ps" }
    }
  }
  incr checked
}
set sample {m_est_tlast clk rising_edge}
if {$failures == $before} {
  puts [format "PASS  clock-to-output at 1.44 fF, m_est_tlast: FF %.1f, TT %.1f, SS %.1f ps (%d arcs checked)" \
    [lindex [dict get $model(FF) $sample] 0 0] [lindex [dict get $model(TT) $sample] 0 0] \
    [lindex [dict get $model(SS) $sample] 0 0] $checked]
}

if {$failures} {
  error "$failures failures"
}
