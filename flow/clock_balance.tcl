# =============================================================================
# clock_balance.tcl  Leaf placement and branch balancing
# =============================================================================

# The tree builder balances the clock gates against the free registers on
# its own delay estimate, which left the branches up to 175 ps apart. Each
# unit (a clock gate on the free clock with everything below it, or a free
# register) is moved to a nearby free-clock net whose arrival brings its
# sinks closest to the largest branch, and a unit that no net reaches late
# enough is padded with clock buffers. The SRAM gates are left to their own
# branch (clock_sram.tcl).

namespace eval ::clock_balance {
  variable radius_um    [expr {[info exists ::env(CLOCK_BALANCE_RADIUS_UM)] ? $::env(CLOCK_BALANCE_RADIUS_UM) : 30.0}]
  variable reach_um     [expr {[info exists ::env(CLOCK_LEAF_REACH_UM)] ? $::env(CLOCK_LEAF_REACH_UM) : 30.0}]
  variable tolerance_ps 6.0
  variable pad_ps       28.0
  variable stage_ps     38.0
  variable corner       ""
  variable serial       0

  # A new instance and net name that the block does not hold yet
  proc unique {prefix} {
    variable serial
    set block [ord::get_db_block]
    while {[$block findInst "${prefix}_$serial"] ne "NULL" || [$block findNet "${prefix}net_$serial"] ne "NULL"} {
      incr serial
    }
    set name "${prefix}_$serial"
    incr serial
    return $name
  }

  # The slow corner steers every move.
  proc steering_corner {} {
    variable corner
    if {$corner ne ""} { return $corner }
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      dict for {name seconds} $corners {
        dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0.0) + $seconds}]
      }
    }
    set corner [lindex [lsort -real -decreasing -stride 2 -index 1 $sums] 0]
    puts "clock_balance: steering on corner $corner"
    return $corner
  }

  # Rising arrival on clk at the steering corner, midway between early and
  # late, in ps
  proc arrival_ps {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk [steering_corner]]} { return "" }
    return [expr {[dict get $found clk [steering_corner]] * 1e12}]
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
      set arrival [expr {[dict get $corners [steering_corner]] * 1e12}]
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
        if {[regexp {^(clkpad|clkfeed|sram_clock)} [$net getName]]} continue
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

  # What is left of a unit's lateness after the pads that would cover it,
  # with a little for each pad so that a net that needs fewer wins.
  proc padded_cost {gap} {
    variable pad_ps
    if {$gap <= 0} { return [expr {-$gap}] }
    set pads [expr {min(6, int(round($gap / $pad_ps)))}]
    return [expr {abs($gap - $pads * $pad_ps) + 3.0 * $pads}]
  }

  # One pass: returns the number of units moved.
  proc pass {label} {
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
      if {$is_sram} continue
      set now_ck [arrival_ps $pin]
      set latency [expr {[mean $sinks] - $now_ck}]
      set want_ck [expr {$target - $latency}]
      set error_now [expr {$now_ck - $want_ck}]
      lassign [centre $inst] ux uy

      # A free register hung further than the radius from its driver moves
      # to any net within it. Gate clock pins are not held to the slew limit.
      set driver [driver_of [$iterm getNet]]
      set reach 0.0
      if {$driver ne "" && ![string match ICG* [[$inst getMaster] getName]]} {
        lassign [centre $driver] dx dy
        set reach [expr {abs($dx - $ux) + abs($dy - $uy)}]
      }
      if {abs($error_now) <= $tolerance_ps && $reach <= $radius_um} continue
      set best ""
      set best_cost [expr {$reach > $radius_um ? 1e9 : [padded_cost [expr {-$error_now}]]}]
      foreach node $tree {
        lassign $node net point arrival
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
        set distance [expr {abs([lindex $point 0] - $ux) + abs([lindex $point 1] - $uy)}]
        if {$distance > $radius_um} continue
        # A branch wire and its load add about 0.4 ps a micron at SS.
        set cost [padded_cost [expr {$want_ck - $arrival - 0.4 * $distance}]]
        if {$cost < $best_cost - 5.0} {
          set best_cost $cost
          set best [list $net $arrival $distance]
        }
      }
      if {$best_cost < 1e9} { set worst [expr {max($worst, $best_cost)}] }
      if {$best eq ""} continue
      lassign $best net arrival distance
      if {$net eq [$iterm getNet]} continue
      $iterm disconnect
      $iterm connect $net
      dict incr taken [$net getName]
      incr moved
      if {[llength $sinks] > 1} {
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

  # A unit that no nearby net reaches late enough (the reset synchroniser
  # beside its port, far from the register tree) takes clock buffers in
  # front of its clock pin, as many as its earliness asks for. A unit that
  # its pads take more than half a pad past the target loses one again.
  proc pad_units {} {
    variable tolerance_ps
    variable pad_ps
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set units [collect_units]
    set target [target_ps $units]
    set settled {}
    for {set round 1} {$round <= 4} {incr round} {
      set added 0
      set removed 0
      dict for {name unit} $units {
        lassign $unit iterm pin inst is_sram sinks
        if {$is_sram} continue
        set error [expr {[mean $sinks] - $target}]
        set from [$iterm getNet]
        set driver [driver_of $from]
        if {$error > 0.5 * $pad_ps && $driver ne "" && [string match clkpad_* [$driver getName]]} {
          set above [input_net $driver]
          $iterm disconnect
          $iterm connect $above
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $from
          incr removed
          lappend settled $name
          continue
        }
        if {$error >= -0.5 * $pad_ps || $name in $settled} continue
        set count [expr {max(1, int(round(-$error / $pad_ps)))}]
        set box [$inst getBBox]
        for {set index 0} {$index < $count} {incr index} {
          set name_pad [unique clkpad]
          set buffer [odb::dbInst_create $block $master $name_pad]
          set net [odb::dbNet_create $block [string map {clkpad_ clkpadnet_} $name_pad]]
          $net setSigType CLOCK
          $buffer setLocation [$box xMin] [$box yMin]
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $from
          [$buffer findITerm Y] connect $net
          set from $net
          incr added
        }
        $iterm disconnect
        $iterm connect $from
      }
      if {$added == 0 && $removed == 0} break
      estimate_parasitics -placement
      set units [collect_units]
      puts [format "clock_balance: pad round %d, %d pads added, %d taken out" $round $added $removed]
    }
  }

  # A leaf buffer that CTS left far from its sinks drives a long wire with a
  # slow edge. Such a buffer, with its dummy loads, goes to the centroid of
  # its sinks, and the legaliser then finds it a site. Where the sinks
  # spread further than the reach from their centroid, they are cut in two
  # across the longer side of their box, and the far group takes a copy of
  # the buffer on the same input. The cut is put where the farther of the
  # two groups' sinks lies nearest its centroid, so that one stray sink is
  # cut off alone instead of staying with half of the cluster.
  proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }

  proc farthest {points x y} {
    set far 0.0
    foreach point $points {
      set far [expr {max($far, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
    }
    return $far
  }

  proc put {inst x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }

  proc place_leaf_buffers {} {
    variable reach_um
    set block [ord::get_db_block]
    set moved 0
    set split 0
    set worst_before 0.0
    set worst_after 0.0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set net [output_net $inst]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set sinks {}
      set dummies {}
      set leaf 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
          if {[output_net $load] eq "NULL"} {
            lappend dummies $load
          } else {
            set leaf 0
            break
          }
        } else {
          lappend sinks [concat [list $iterm] [centre $load]]
        }
      }
      if {!$leaf || [llength $sinks] == 0} continue
      lassign [centre $inst] bx by
      set far_now [farthest $sinks $bx $by]
      set worst_before [expr {max($worst_before, $far_now)}]
      if {$far_now <= $reach_um} {
        set worst_after [expr {max($worst_after, $far_now)}]
        continue
      }
      lassign [centroid $sinks] cx cy
      set far_centre [farthest $sinks $cx $cy]
      if {$far_centre <= $reach_um || [llength $sinks] < 2} {
        foreach cell [concat [list $inst] $dummies] { put $cell $cx $cy }
        set worst_after [expr {max($worst_after, $far_centre)}]
        incr moved
        continue
      }

      # Split across the longer side of the sinks' box
      set xs [lmap point $sinks { lindex $point 1 }]
      set ys [lmap point $sinks { lindex $point 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -real -index $axis $sinks]
      set cut 1
      set cut_far 1e30
      for {set index 1} {$index < [llength $sorted]} {incr index} {
        set first [lrange $sorted 0 [expr {$index - 1}]]
        set second [lrange $sorted $index end]
        set spread [expr {max([farthest $first {*}[centroid $first]], [farthest $second {*}[centroid $second]])}]
        if {$spread < $cut_far} {
          set cut $index
          set cut_far $spread
        }
      }
      set near [lrange $sorted 0 [expr {$cut - 1}]]
      set far [lrange $sorted $cut end]
      set copy_name [unique clksplit]
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      set copy_net [odb::dbNet_create $block [string map {clksplit_ clksplitnet_} $copy_name]]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
      }
      foreach point $far {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [centroid $near] nx ny
      lassign [centroid $far] fx fy
      foreach cell [concat [list $inst] $dummies] { put $cell $nx $ny }
      put $copy $fx $fy
      set worst_after [expr {max($worst_after, [farthest $near $nx $ny], [farthest $far $fx $fy])}]
      incr split
    }
    puts [format "clock_balance: %d leaf buffers moved to their sinks and %d split, farthest sink %.1f um before, %.1f um after" \
            $moved $split $worst_before $worst_after]
  }

  # The net on the output of a tree cell; NULL for a dummy load.
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
  }

  # A unit that is still late has no early enough net within the radius. It
  # is fed from the free-clock net that suits it best at any distance,
  # through a chain of repeaters no further apart than the radius, and the
  # pads then make up the rest.
  proc feed_late_units {} {
    variable radius_um
    variable tolerance_ps
    variable stage_ps
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set units [collect_units]
    set target [target_ps $units]
    set tree [tree_nets]
    dict for {name unit} $units {
      lassign $unit iterm pin inst is_sram sinks
      if {$is_sram} continue
      set error [expr {[mean $sinks] - $target}]
      if {$error <= 2.0 * $tolerance_ps} continue
      set now_ck [arrival_ps $pin]
      set want_ck [expr {$now_ck - $error}]
      lassign [centre $inst] ux uy
      set best ""
      set best_cost $error
      foreach node $tree {
        lassign $node net point arrival
        set distance [expr {abs([lindex $point 0] - $ux) + abs([lindex $point 1] - $uy)}]
        set stages [expr {int(ceil($distance / $radius_um)) - 1}]
        if {$stages < 1} continue
        set cost [padded_cost [expr {$want_ck - $arrival - $stages * $stage_ps}]]
        if {$cost < $best_cost - 5.0} {
          set best_cost $cost
          set best [list $net $point $stages]
        }
      }
      if {$best eq ""} {
        puts [format "clock_balance: %s stays %+.1f ps late, no net can feed it" $name $error]
        continue
      }
      lassign $best net point stages
      lassign $point x0 y0
      set from $net
      for {set index 1} {$index <= $stages} {incr index} {
        set share [expr {double($index) / ($stages + 1)}]
        set name_feed [unique clkfeed]
        set buffer [odb::dbInst_create $block $master $name_feed]
        set output [odb::dbNet_create $block [string map {clkfeed_ clkfeednet_} $name_feed]]
        $output setSigType CLOCK
        $buffer setLocation [expr {int(($x0 + ($ux - $x0) * $share) * $dbu)}] [expr {int(($y0 + ($uy - $y0) * $share) * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $output
        set from $output
      }
      $iterm disconnect
      $iterm connect $from
      puts [format "clock_balance: %-36s %4d sinks  %+6.1f ps, fed from %s through %d repeaters" $name \
              [llength $sinks] $error [$net getName] $stages]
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

  # Registers, macros left out, at every corner
  proc report {label} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      if {[get_full_name [$pin instance]] in $macros} continue
      dict for {name seconds} $corners { dict lappend times $name [expr {$seconds * 1e12}] }
    }
    dict for {name values} $times {
      set average [mean $values]
      puts [format "clock_balance %s: %s %d registers from %.1f to %.1f ps, mean %.1f ps (%+.1f %+.1f)" $label $name \
              [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $average \
              [expr {[tcl::mathfunc::min {*}$values] - $average}] [expr {[tcl::mathfunc::max {*}$values] - $average}]]
    }
  }

  proc run {} {
    strengthen_sram_gates
    place_leaf_buffers
    detailed_placement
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
    feed_late_units
    estimate_parasitics -placement
    pad_units
    report after
  }
}
