# =============================================================================
# clock_balance.tcl  Branch balancing and the early SRAM clock
# =============================================================================

# The tree builder balances the clock gates against the free registers on
# its own delay estimate, which left the branches up to 175 ps apart. Each
# unit (a clock gate on the free clock with everything below it, or a free
# register) is moved to the free-clock net whose arrival brings its sinks
# closest to the largest branch, and each SRAM gate to the net that clocks
# its macro a lead ahead of it.

namespace eval ::clock_balance {
  variable lead_ps      [expr {[info exists ::env(SRAM_CLOCK_LEAD_PS)] ? $::env(SRAM_CLOCK_LEAD_PS) : 50}]
  variable radius_um    80.0
  variable tolerance_ps 6.0

  # Rising arrival on clk, midway between early and late, in ps
  proc arrival_ps {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk]} { return "" }
    return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
  }

  proc input_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
  }

  # True where a net carries the free clock: buffers and an even number of
  # inverters back to the clock port, and no clock gate.
  proc free_clock {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]] > 0} { return [expr {$inversions % 2 == 0}] }
      set driver [driver_of $net]
      if {$driver eq ""} { return 0 }
      set master [[$driver getMaster] getName]
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      } elseif {![regexp {^BUF} $master]} {
        return 0
      }
      set net [input_net $driver]
      if {$net eq ""} { return 0 }
    }
    return 0
  }

  # The unit that a clock pin's net belongs to: the topmost clock gate whose
  # own clock is free, or empty for a pin on the free clock.
  proc unit_of {net} {
    set unit ""
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]] > 0} { return $unit }
      set driver [driver_of $net]
      if {$driver eq ""} { error "clock_balance: [$net getName] has no driver" }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set unit $driver
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set net [input_net $driver]
      } else {
        error "clock_balance: [$driver getName] ($master) on a clock path"
      }
    }
    error "clock_balance: no clock port above [$net getName]"
  }

  # Units: {name iterm pin inst is_sram sink_arrivals}
  proc collect_units {} {
    set units [dict create]
    set block [ord::get_db_block]
    set macro_names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
    }
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set name [get_full_name [$pin instance]]
      if {$name in $macro_names} continue
      set clock_iterm [sta::sta_to_db_pin $pin]
      set inst [$clock_iterm getInst]
      set gate [unit_of [$clock_iterm getNet]]
      set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
      if {$gate eq ""} {
        dict set units $name [list $clock_iterm $pin $inst 0 [list $arrival]]
      } else {
        set key [$gate getName]
        if {![dict exists $units $key]} {
          dict set units $key [list [$gate findITerm CLK] [get_pins "$key/CLK"] $gate 0 {}]
        }
        dict set units $key [lreplace [dict get $units $key] 4 4 \
                               [concat [lindex [dict get $units $key] 4] $arrival]]
      }
    }
    foreach name $macro_names {
      set gate [unit_of [[[$block findInst $name] findITerm clk] getNet]]
      if {$gate eq ""} { error "clock_balance: $name has no clock gate" }
      set key [$gate getName]
      set arrival [arrival_ps [get_pins "$name/clk"]]
      dict set units $key [list [$gate findITerm CLK] [get_pins "$key/CLK"] $gate 1 [list $arrival]]
    }
    return $units
  }

  proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
  }

  proc tree_nets {} {
    set tree {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![free_clock $net]} continue
        set arrival [arrival_ps [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {$arrival eq ""} continue
        lappend tree [list $net [centre $inst] $arrival]
      }
    }
    return $tree
  }

  # The SRAM gates drive a 25 fF macro pin, where the x1 gate of synthesis
  # took about 150 ps at SS.
  proc strengthen_sram_gates {} {
    set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    if {$strong eq "NULL"} { error "clock_balance: ICGx4_ASAP7_75t_L not found" }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set gate [driver_of [[$inst findITerm clk] getNet]]
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock_balance: [$inst getName] is not clocked by a gate"
      }
      if {![$gate swapMaster $strong]} { error "clock_balance: [$gate getName] cannot take ICGx4" }
    }
  }

  # The largest unit sets the target.
  proc target_ps {units} {
    set target ""
    set largest 0
    dict for {name unit} $units {
      set count [llength [lindex $unit 4]]
      if {$count > $largest} {
        set largest $count
        set target [mean [lindex $unit 4]]
      }
    }
    return $target
  }

  # One pass: returns the number of units moved.
  proc pass {label} {
    variable lead_ps
    variable radius_um
    variable tolerance_ps
    set units [collect_units]

    set target [target_ps $units]
    set tree [tree_nets]
    puts [format "clock_balance %s: %d units, %d free-clock nets, target %.1f ps" \
            $label [dict size $units] [llength $tree] $target]

    # Each net takes a few new loads a pass, so that its own arrival holds.
    set taken [dict create]
    set moved 0
    set worst 0.0
    dict for {name unit} $units {
      lassign $unit iterm pin inst is_sram sinks
      set now_ck [arrival_ps $pin]
      set latency [expr {[mean $sinks] - $now_ck}]
      set want_sinks [expr {$is_sram ? $target - $lead_ps : $target}]
      set want_ck [expr {$want_sinks - $latency}]
      set error_now [expr {$now_ck - $want_ck}]
      if {abs($error_now) <= $tolerance_ps} continue
      lassign [centre $inst] ux uy
      set best ""
      set best_cost [expr {abs($error_now)}]
      foreach node $tree {
        lassign $node net point arrival
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
        set distance [expr {abs([lindex $point 0] - $ux) + abs([lindex $point 1] - $uy)}]
        if {$distance > $radius_um} continue
        # A branch wire and its load add about 0.4 ps a micron at SS.
        set cost [expr {abs($arrival + 0.4 * $distance - $want_ck)}]
        if {$cost < $best_cost - 5.0} {
          set best_cost $cost
          set best [list $net $arrival $distance]
        }
      }
      set worst [expr {max($worst, $best_cost)}]
      if {$best eq ""} continue
      lassign $best net arrival distance
      if {$net eq [$iterm getNet]} continue
      $iterm disconnect
      $iterm connect $net
      dict incr taken [$net getName]
      incr moved
      if {$is_sram || [llength $sinks] > 1} {
        puts [format "clock_balance %s: %-36s %4d sinks  %+6.1f ps -> %s (%.1f ps, %.0f um)" $label $name \
                [llength $sinks] $error_now [$net getName] $arrival $distance]
      }
    }
    puts [format "clock_balance %s: %d units moved, worst error left about %.1f ps" $label $moved $worst]
    return $moved
  }

  # The tree builder delays the whole free-register tree with a chain of
  # single-load buffers from the port. Links are taken out of that chain,
  # nearest the registers first, until the free registers' mean arrival
  # is within a tolerance of the target.
  proc trim_free_chain {target} {
    variable tolerance_ps
    set removed 0
    while {1} {
      set units [collect_units]
      set free {}
      set sample ""
      dict for {name unit} $units {
        lassign $unit iterm pin inst is_sram sinks
        if {![string match ICG* [[$inst getMaster] getName]]} {
          lappend free {*}$sinks
          set sample $iterm
        }
      }
      if {[llength $free] == 0} break
      set excess [expr {[mean $free] - $target}]
      if {$excess <= $tolerance_ps} break

      # The lowest link of the chain that every free register hangs from
      set net [$sample getNet]
      set link ""
      while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} { incr loads }
        }
        set above [input_net $driver]
        set above_loads 0
        foreach other [$above getITerms] {
          if {[$other isInputSignal]} { incr above_loads }
        }
        if {[regexp {^BUF} [[$driver getMaster] getName]] && $above_loads == 1 && [llength [$above getBTerms]] == 0} {
          set link $driver
          break
        }
        set net $above
      }
      if {$link eq ""} break

      # The link's load moves to the link's input net.
      set input [input_net $link]
      set output ""
      foreach other [$link getITerms] {
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
      foreach other [$output getITerms] {
        if {[$other isInputSignal]} {
          $other disconnect
          $other connect $input
        }
      }
      odb::dbInst_destroy $link
      odb::dbNet_destroy $output
      incr removed
      estimate_parasitics -placement
      puts [format "clock_balance: free registers %+.1f ps from the target, chain link removed" $excess]
    }
    puts "clock_balance: $removed links removed from the free-register chain"
  }

  # A free register that no net reaches late enough (the reset
  # synchroniser beside its port, far from the register tree) takes clock
  # buffers in front of its clock pin until it is within the tolerance.
  proc pad_early_registers {} {
    variable tolerance_ps
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set units [collect_units]
    set target [target_ps $units]
    set padded 0
    dict for {name unit} $units {
      lassign $unit iterm pin inst is_sram sinks
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      for {set count 0} {$count < 8} {incr count} {
        set now [arrival_ps $pin]
        if {$now >= $target - $tolerance_ps} break
        set from [$iterm getNet]
        set buffer [odb::dbInst_create $block $master "clkpad_${padded}_$count"]
        set net [odb::dbNet_create $block "clkpadnet_${padded}_$count"]
        $net setSigType CLOCK
        set box [$inst getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
      }
      if {$count > 0} {
        puts [format "clock_balance: %s takes %d clock buffers, now %+.1f ps from the target" $name $count \
                [expr {[arrival_ps $pin] - $target}]]
        incr padded
      }
    }
  }

  # Clock buffers left without a load after the moves are removed.
  proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
          set loads 0
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
          }
          if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
          }
          break
        }
      }
    }
    puts "clock_balance: $removed idle clock buffers removed"
  }

  proc report {label} {
    set units [collect_units]
    set all {}
    set sram {}
    dict for {name unit} $units {
      if {[lindex $unit 3]} {
        lappend sram [list $name [lindex $unit 4]]
      } else {
        lappend all {*}[lindex $unit 4]
      }
    }
    set average [mean $all]
    puts [format "clock_balance %s: %d registers from %.1f to %.1f ps, mean %.1f ps" $label [llength $all] \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $average]
    foreach item $sram {
      puts [format "clock_balance %s: SRAM gate %-28s macro clock %+.1f ps against the mean" $label \
              [lindex $item 0] [expr {[lindex $item 1] - $average}]]
    }
  }

  proc run {} {
    strengthen_sram_gates
    estimate_parasitics -placement
    report before
    trim_free_chain [target_ps [collect_units]]
    for {set round 1} {$round <= 4} {incr round} {
      set moved [pass $round]
      estimate_parasitics -placement
      if {$moved == 0} break
    }
    remove_idle_buffers
    estimate_parasitics -placement
    pad_early_registers
    report after
  }
}
