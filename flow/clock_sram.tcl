# =============================================================================
# clock_sram.tcl  Early clock branch for the SRAM macros
# =============================================================================

# The macros need about 50 ps of hold on their inputs, so each one is clocked
# a lead ahead of the mean register arrival at every corner. A branch leaves
# the trunk next to the root and runs as a buffer chain to the macro's own
# clock gate, which is placed beside the macro clock pin. The chain is
# lengthened and its stages switched between LVT and RVT until the macro pin
# meets the target at the slow and the fast corner: an RVT stage slows down
# more at SS than an LVT one, which gives the second degree of freedom.

namespace eval ::clock_sram {
  variable lead_ps      [expr {[info exists ::env(SRAM_CLOCK_LEAD_PS)] ? $::env(SRAM_CLOCK_LEAD_PS) : 50}]
  variable tolerance_ps 8.0
  variable rounds       12
  variable spacing_um   40.0
  variable serial       0
  variable stage_master {L BUFx4_ASAP7_75t_L R BUFx4_ASAP7_75t_R}

  # Delay of one stage (slow, fast) in ps, spread along the route with its
  # wire or beside the gate, for the choice of the next change only; every
  # change is measured afterwards.
  variable stage_ps     {spread {L {40.0 23.0} R {52.0 27.0}} beside {L {22.0 12.5} R {28.0 14.0}}}

  proc dbu {} { return [[ord::get_db_tech] getDbUnitsPerMicron] }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
  }

  proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
  }

  # Rising arrival at a pin for each corner, midway between early and late, in ps
  proc arrivals {pin} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} { return {} }
    return [dict map {corner seconds} [dict get $found clk] { expr {$seconds * 1e12} }]
  }

  # Mean register arrival for each corner, macros left out, in ps
  proc register_mean {} {
    set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds}]
      }
    }
    set count [dict size $pins]
    return [dict map {corner sum} $sums { expr {$sum / $count * 1e12} }]
  }

  # Corners with the slowest first
  proc corners {mean} {
    return [lmap item [lsort -real -decreasing -index 1 [lmap {corner ps} $mean { list $corner $ps }]] { lindex $item 0 }]
  }

  # Tree buffers below a net
  proc cone_size {net} {
    set count 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set below [output_net $inst]
      if {$below ne "NULL"} { incr count [expr {1 + [cone_size $below]}] }
    }
    return $count
  }

  # The trunk: the output of the buffer on the clock port net that carries
  # most of the tree.
  proc trunk {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set best ""
    set best_size -1
    foreach iterm [loads $port_net] {
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set size [cone_size [output_net $inst]]
      if {$size > $best_size} {
        set best_size $size
        set best $inst
      }
    }
    if {$best eq ""} { error "clock_sram: no buffer on the clock port net" }
    return $best
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }

  # The gate goes just outside the macro edge that holds the clock pin.
  proc place_gate {macro gate} {
    set pin [[$macro findITerm clk] getBBox]
    set box [$macro getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {int(2.0 * [dbu])}]
    set half [expr {[[$gate getMaster] getWidth] / 2}]
    if {$px - [$box xMin] < [$box xMax] - $px} {
      set x [expr {[$box xMin] - $gap - $half}]
    } else {
      set x [expr {[$box xMax] + $gap + $half}]
    }
    place $gate $x $py
    return [list $x $py]
  }

  # The first stages of a chain are spread from the branch root to the gate,
  # one every spacing_um; the rest stand beside the gate, so that a stage
  # more or less changes the delay by about one stage and no more.
  proc spread {chain from to} {
    variable spacing_um
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([dbu])}]
    set spread [expr {min([llength $chain], max(1, int(ceil($length / $spacing_um))))}]
    set index 0
    foreach stage $chain {
      set share [expr {min(1.0, ($index + 1.0) / $spread)}]
      place $stage [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]
      incr index
    }
  }

  proc spread_count {from to} {
    variable spacing_um
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([dbu])}]
    return [expr {max(1, int(ceil($length / $spacing_um)))}]
  }

  # Connect the chain between the branch net and the gate clock pin.
  proc wire_chain {branch chain gate} {
    set net $branch
    foreach stage $chain {
      set input [$stage findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
      set net [output_net $stage]
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }

  proc new_stage {name flavour} {
    variable stage_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [dict get $stage_master $flavour]]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
  }

  proc flavour {inst} {
    return [expr {[string match *_R [[$inst getMaster] getName]] ? "R" : "L"}]
  }

  proc set_flavour {inst flavour} {
    variable stage_master
    $inst swapMaster [[ord::get_db] findMaster [dict get $stage_master $flavour]]
  }

  proc remove_stage {inst} {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  proc cost {errors} {
    return [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
  }

  # Macros with their gates
  proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set clock_net [[$inst findITerm clk] getNet]
      set gate ""
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock_sram: [$inst getName] is not clocked by its own gate"
      }
      lappend found [list $inst $gate]
    }
    return $found
  }

  # The chain in front of a gate, below its root stage
  proc chain_of {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match sram_clock_* [$driver getName]] || [string match *_root [$driver getName]]} break
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    return $chain
  }

  # Each chain starts with a root stage beside the trunk buffer, so that the
  # chains do not load one another, and has one stage for each spacing of
  # the distance to its gate.
  proc build {} {
    set block [ord::get_db_block]
    set root_buffer [trunk]
    set trunk_net [output_net $root_buffer]
    set root_at [centre $root_buffer]
    puts "clock_sram: branches from [$trunk_net getName] at [lmap v $root_at { format %.1f [expr {$v / double([dbu])}] }]"
    set index 0
    foreach item [macros] {
      lassign $item macro gate
      set root [new_stage "sram_clock_${index}_root" L]
      [$root findITerm A] connect $trunk_net
      place $root {*}$root_at
      set gate_at [place_gate $macro $gate]
      set chain {}
      for {set stage 0} {$stage < [spread_count $root_at $gate_at]} {incr stage} {
        lappend chain [new_stage "sram_clock_${index}_$stage" L]
      }
      spread $chain $root_at $gate_at
      wire_chain [output_net $root] $chain $gate
      incr index
    }
  }

  # Stages are added, dropped or switched in flavour until the macro pin is
  # within the tolerance of the target at both corners. Each round makes
  # the one change per chain that the stage delays predict to be best: a
  # stage spread along the route carries its wire, one beside the gate does
  # not. Far from the target, several stages are added at once.
  proc stage_delay {flavour spread} {
    variable stage_ps
    return [dict get $stage_ps [expr {$spread ? "spread" : "beside"}] $flavour]
  }

  proc tune {} {
    variable lead_ps
    variable tolerance_ps
    variable rounds
    variable serial
    set block [ord::get_db_block]
    set seen {}
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics -placement
      set mean [register_mean]
      set changed 0
      set worst 0.0
      foreach item [macros] {
        lassign $item macro gate
        set now [arrivals [get_pins "[$macro getName]/clk"]]
        set errors [lmap corner [corners $mean] { expr {[dict get $now $corner] - [dict get $mean $corner] + $lead_ps} }]
        if {[llength $errors] == 1} { lappend errors [lindex $errors 0] }
        set chain [chain_of $gate]
        set root [driver_of [[lindex $chain 0] findITerm A]]
        set branch [output_net $root]
        set root_at [centre $root]
        set gate_at [centre $gate]
        set floor [spread_count $root_at $gate_at]
        set flavours [lmap stage $chain { flavour $stage }]
        dict set seen [$macro getName] [join $flavours ""] 1
        set best_cost [cost $errors]
        set worst [expr {max($worst, $best_cost)}]
        if {$best_cost <= $tolerance_ps} continue

        # Candidate changes: {move flavour count predicted}
        set moves {}
        foreach flavour {L R} {
          set step [stage_delay $flavour [expr {[llength $chain] < $floor}]]
          set count [expr {max(1, int(-[lindex $errors 0] / [lindex $step 0]))}]
          lappend moves [list add $flavour 1 $step]
          if {$count > 1} { lappend moves [list add $flavour $count [lmap v $step { expr {$v * $count} }]] }
          set last [lindex [lsearch -exact -all $flavours $flavour] end]
          if {$last eq ""} continue
          set spread [expr {$last < $floor}]
          set other [expr {$flavour eq "L" ? "R" : "L"}]
          set here [stage_delay $flavour $spread]
          if {[llength $chain] > $floor} {
            lappend moves [list drop $flavour 1 [lmap v $here { expr {-$v} }]]
          }
          lappend moves [list swap $flavour 1 [lmap a [stage_delay $other $spread] b $here { expr {$a - $b} }]]
        }
        # A chain that would return to a state it has had stops there.
        set best ""
        foreach move $moves {
          lassign $move kind flavour count
          set last [lindex [lsearch -exact -all $flavours $flavour] end]
          switch -- $kind {
            add  { set next [concat $flavours [lrepeat $count $flavour]] }
            drop { set next [lreplace $flavours $last $last] }
            swap { set next [lreplace $flavours $last $last [expr {$flavour eq "L" ? "R" : "L"}]] }
          }
          if {[dict exists $seen [$macro getName] [join $next ""]]} continue
          set guess [cost [lmap error $errors delta [lindex $move 3] { expr {$error + $delta} }]]
          if {$guess < $best_cost - 1.0} {
            set best_cost $guess
            set best $move
          }
        }
        if {$best eq ""} continue
        lassign $best move flavour count
        puts [format "clock_sram: round %d %-22s %+6.1f %+6.1f ps, %d stages (%s), %s %d %s" $round \
                [$macro getName] {*}$errors [llength $chain] [join $flavours ""] $move $count $flavour]
        set last [lindex [lsearch -exact -all $flavours $flavour] end]
        switch -- $move {
          add {
            for {} {$count > 0} {incr count -1} {
              while {[$block findInst "sram_clock_stage_[incr serial]"] ne "NULL"} {}
              lappend chain [new_stage "sram_clock_stage_$serial" $flavour]
            }
          }
          drop {
            set stage [lindex $chain $last]
            set chain [lreplace $chain $last $last]
            wire_chain $branch $chain $gate
            remove_stage $stage
          }
          swap { set_flavour [lindex $chain $last] [expr {$flavour eq "L" ? "R" : "L"}] }
        }
        spread $chain $root_at $gate_at
        wire_chain $branch $chain $gate
        incr changed
      }
      puts [format "clock_sram: round %d, %d chains changed, worst error %.1f ps" $round $changed $worst]
      if {$changed == 0} break
    }
  }

  proc run {} {
    build
    tune
    detailed_placement
    tune
    report
  }

  proc report {} {
    variable lead_ps
    estimate_parasitics -placement
    set mean [register_mean]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set now [arrivals [get_pins "[$inst getName]/clk"]]
      set text {}
      foreach corner [corners $mean] {
        lappend text [format "%s %+.1f ps" $corner [expr {[dict get $now $corner] - [dict get $mean $corner]}]]
      }
      puts [format "clock_sram: %-22s macro clock against the register mean: %s" [$inst getName] [join $text ", "]]
    }
  }
}
