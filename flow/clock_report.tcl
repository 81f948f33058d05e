# =============================================================================
# clock_report.tcl  Insertion delay and skew of each clock branch
# =============================================================================

# A branch is named by the nearest clock gate upstream of its sinks; sinks
# reached from the port through buffers alone form the free branch. The
# report fails when the tree is missing, a sink cannot be traced, or at the
# typical corner a register clock pin is slower than the slew limit.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  # The flow's clock wire setting (clock.tcl), as the tree was built with it.
  source [file join [file dirname [info script]] clock.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

# The branch of a clock net: the nearest clock gate upstream, or "free" at
# the port. Each net is traced once; the second element counts the tree
# buffers and inverters passed.
array set branch_of {}
proc trace_net {net} {
  global branch_of
  set name [get_full_name $net]
  if {[info exists branch_of($name)]} { return $branch_of($name) }
  set result {}
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    set result [list free 0]
  } else {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      set result [list "?no single driver on $name" 0]
    } else {
      set inst [[lindex $drivers 0] instance]
      set cell [get_property $inst ref_name]
      if {[string match ICG* $cell]} {
        set result [list [get_full_name $inst] 0]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set inputs [get_pins -of_objects $inst -filter "direction==input"]
        set upstream [trace_net [get_nets -of_objects [lindex $inputs 0]]]
        set result [list [lindex $upstream 0] [expr {[lindex $upstream 1] + 1}]]
      } else {
        set result [list "?$cell [get_full_name $inst]" 0]
      }
    }
  }
  set branch_of($name) $result
  return $result
}

# Arrival of a pin's rising edge for one clock, midway between early and
# late, in ps; empty where the pin has none.
proc arrival_ps {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock]} { return "" }
  set values [dict values [dict get $found $clock]]
  return [expr {[lindex $values 0] * 1e12}]
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set latencies [::clock_arrival::latencies]
if {[dict size $latencies] == 0} {
  fail "no register has a propagated clock"
}

# branch -> list of {arrival sink-kind}
array set sinks {}
set deepest 0
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}

# Macros are counted with their branch below, not as registers.
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    if {[get_full_name [$pin instance]] in $macro_names} continue
    set values [dict values $corners]
    if {[llength $values] == 0} {
      fail "[get_full_name $pin] has no arrival of $clock"
      continue
    }
    set trace [trace_net [get_nets -of_objects $pin]]
    set branch [lindex $trace 0]
    if {[string index $branch 0] eq "?"} {
      fail "[get_full_name $pin]: trace stopped at [string range $branch 1 end]"
      continue
    }
    set deepest [expr {max($deepest, [lindex $trace 1])}]
    lappend sinks($clock,$branch) [list [expr {[lindex $values 0] * 1e12}] reg]
  }
}

# Macro clock pins: the SRAMs, each behind its own gate.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set trace [trace_net [get_nets -of_objects $pin]]
    set branch [lindex $trace 0]
    if {[string index $branch 0] eq "?"} {
      fail "[get_full_name $pin]: trace stopped at [string range $branch 1 end]"
      continue
    }
    set found 0
    foreach clock [dict keys $latencies] {
      set t [arrival_ps $pin $clock]
      if {$t eq ""} continue
      set found 1
      lappend sinks($clock,$branch) [list $t macro]
      lappend macros [list $clock [$inst getName] $branch $t]
    }
    if {!$found} { fail "[get_full_name $pin] has no propagated arrival" }
  }
}

if {$deepest == 0} {
  fail "no tree buffer between the clock ports and the registers: the tree is not built"
}

# -----------------------------------------------------------------------------
# Clock pin slew and leaf reach
# -----------------------------------------------------------------------------

# The limit is held at the typical corner only, a little under the
# specification's 60 ps, because routing adds to the placement estimate.
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 50.0}]
set slew_worst 0.0
set slew_pin ""
set slew_over 0
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} { incr slew_over }
  }
}

# Distance from each leaf buffer to its farthest sink, centre to centre
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc centre_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set leaf_worst 0.0
set leaf_name ""
set leaf_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set leaf_sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} continue
    lappend leaf_sinks [centre_um $load]
  }
  if {[llength $leaf_sinks] == 0} continue
  incr leaf_count
  lassign [centre_um $inst] bx by
  foreach point $leaf_sinks {
    set distance [expr {abs([lindex $point 0] - $bx) + abs([lindex $point 1] - $by)}]
    if {$distance > $leaf_worst} {
      set leaf_worst $distance
      set leaf_name [$inst getName]
    }
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Registers that a port reaches or that reach a port; scan_en makes every
# scan flop one of them. Their window is 5% of the period around the mean.
set port_cells {}
foreach pin [concat [sta::get_fanout -flat -endpoints_only -from [all_inputs -no_clocks]] \
                    [sta::get_fanin -flat -startpoints_only -to [all_outputs]]] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash > 0} { dict set port_cells [string range $name 0 [expr {$slash - 1}]] 1 }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc stats {values} {
  set lo [tcl::mathfunc::min {*}$values]
  set hi [tcl::mathfunc::max {*}$values]
  set sum 0.0
  foreach v $values { set sum [expr {$sum + $v}] }
  return [list $lo [expr {$sum / [llength $values]}] $hi]
}

puts ""
puts "Clock tree of $::env(CLOCK_ODB)"
puts "corner $::env(CLOCK_CORNER), parasitics $parasitics; arrivals in ps from the clock port, midway between early and late"
puts ""
puts [format "%-8s %-34s %6s %6s %8s %8s %8s %7s" clock branch regs macros gate_ck min mean max skew]
foreach clock [dict keys $latencies] {
  set all {}
  set regs_all {}
  foreach key [lsort [array names sinks "$clock,*"]] {
    set branch [string range $key [string length "$clock,"] end]
    set values {}
    set nreg 0
    set nmacro 0
    foreach item $sinks($key) {
      lappend values [lindex $item 0]
      if {[lindex $item 1] eq "reg"} {
        incr nreg
        lappend regs_all [lindex $item 0]
      } else {
        incr nmacro
      }
    }
    lassign [stats $values] lo mean hi
    set gate_ck "-"
    if {$branch ne "free"} {
      set ck [get_pins -quiet "$branch/CLK"]
      if {[llength $ck] == 1} {
        set t [arrival_ps $ck $clock]
        if {$t ne ""} { set gate_ck [format %.1f $t] }
      }
    }
    puts [format "%-8s %-34s %6d %6d %8s %8.1f %8.1f %8.1f %7.1f" $clock $branch $nreg $nmacro \
            $gate_ck $lo $mean $hi [expr {$hi - $lo}]]
    lappend all {*}$values
  }
  if {[llength $regs_all] > 0} {
    lassign [stats $regs_all] lo mean hi
    puts [format "%-8s %-34s %6d %6s %8s %8.1f %8.1f %8.1f %7.1f" $clock "all registers" \
            [llength $regs_all] "" "" $lo $mean $hi [expr {$hi - $lo}]]
    set reg_mean($clock) $mean
  }
}

if {[llength $macros] > 0} {
  puts ""
  puts "Macro clock pins against the mean register arrival of their clock (negative: earlier)"
  foreach item [lsort -index 1 $macros] {
    lassign $item clock name branch t
    puts [format "  %-24s %-28s %8.1f ps  %+7.1f ps" $name $branch $t [expr {$t - $reg_mean($clock)}]]
  }
}

puts ""
puts "Port registers against the mean register arrival of their clock"
foreach clock [dict keys $latencies] {
  if {![info exists reg_mean($clock)]} continue
  set period [get_property [get_clocks $clock] period]
  set window [expr {0.05 * $period}]
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name [$pin instance]]
    if {$name in $macro_names || ![dict exists $port_cells $name]} continue
    lappend values [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  if {[llength $values] == 0} continue
  lassign [stats $values] lo mean hi
  set early [expr {$lo - $reg_mean($clock)}]
  set late [expr {$hi - $reg_mean($clock)}]
  puts [format "  %-8s %5d registers  min %7.1f  max %7.1f  mean %7.1f ps  (%+.1f %+.1f against the mean, window +-%.1f, margin %.1f)" \
          $clock [llength $values] $lo $hi $mean $early $late $window [expr {$window - max(-$early, $late)}]]
}

puts ""
puts [format "worst register clock pin slew: %.1f ps at %s (limit %.1f ps at TT, %d over)" $slew_worst $slew_pin $slew_limit $slew_over]
puts [format "farthest leaf buffer: %s, %.1f um to its farthest sink (%d leaf buffers)" $leaf_name $leaf_worst $leaf_count]
if {$::env(CLOCK_CORNER) eq "TT" && $slew_over > 0} {
  fail [format "register clock pin slew %.1f ps at %s over the %.1f ps limit (%d pins)" $slew_worst $slew_pin $slew_limit $slew_over]
}
puts "tree depth (buffers and inverters, deepest sink): $deepest"
if {$failures > 0} {
  puts "clock_report: FAIL ($failures)"
  exit 1
}
puts "clock_report: done"
