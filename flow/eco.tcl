# =============================================================================
# eco.tcl  Last fixes on the routed block
# =============================================================================

# The fixes are chosen on the routed block with its extracted parasitics,
# which eco_extract.tcl writes in a session of its own. Only new and moved
# cells are legalised, and only the nets that changed get new global routes.
# The detailed router then routes every signal net again inside the global
# routes: an incremental pass that kept the other nets' wires stopped three
# times with DRT-1231 on scan pins of cells that the ECO had not touched.

set clock_slew_ps  50.0
set skew_window_ps 42.0
# New nets have no parasitics until they are routed, and the redrawn wires
# move each path by a few ps.
set hold_margin_ps  6.0
set setup_margin_ps 6.0
set vt_margin_ps    3.0
set cluster_um     20.0
# A top that times the block flat read hold inside a block 4 to 6 ps worse
# than the block alone, so the last round leaves 8 ps at the fast corner.
set hold_target_ps  8.0
set hold_setup_ps  10.0

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

define_corners typical slow fast
foreach corner {typical slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CRSIC_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* HB*}]
source [file join [file dirname [info script]] route.tcl]

# One extraction serves every corner, as at sign-off. Read once without
# -corner, hold on the SRAM inputs came out 3.5 ps worse than at sign-off.
foreach corner {typical slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# Clock-pin slew of the registers at the worst corner, in ps. Sign-off judges
# it at the typical corner, where it is a few percent lower.
proc clock_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend slews [list $pin [get_property $pin slew_max]]
  }
  return $slews
}

proc figures {label} {
  global clock_slew_ps skew_window_ps
  set worst_slew 0.0
  set slow_pins 0
  foreach item [clock_slews] {
    set slew [lindex $item 1]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 60.0} { incr slow_pins }
  }
  lassign [::clock_arrival::measure clk] name pins means
  set outside 0
  set spread {}
  dict for {corner mean} $means {
    set low 1e9
    set high -1e9
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui $mean]}]
      set low  [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) > 47.05} { incr outside }
    }
    lappend spread [format "%s %+.1f/%+.1f" $corner $low $high]
  }
  puts [format "eco %-8s setup %+.1f ps  hold %+.1f ps  clock slew %.1f ps (%d pins over 60)  registers off the mean: %s  (%d over 47.05)" \
          $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
          $worst_slew $slow_pins [join $spread ", "] $outside]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

proc snapshot {} {
  global block
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# Registers later (1) or earlier (-1) than the window at some corner
proc off_registers {side} {
  global skew_window_ps
  set found {}
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      set offset [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {$side * $offset > $skew_window_ps} {
        lappend found [sta::sta_to_db_pin $pin]
        break
      }
    }
  }
  return $found
}

# An early register takes a clock buffer of its own in front of its pin.
proc pad_early {iterms} {
  global block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $block $master "clock_pad_$count"]
    set net [odb::dbNet_create $block "clock_pad_net_$count"]
    $net setSigType CLOCK
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr count
  }
  puts "eco: $count early registers padded"
}

# Only new and moved cells are legalised, so the routed rest stays put.
proc legalise {movable} {
  global block
  set free [dict create]
  foreach name $movable {
    [$block findInst $name] setPlacementStatus PLACED
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# insert_buffer numbers the names that it is given, so new and resized
# cells are found against the snapshot. A cell swapped to another Vt keeps
# its footprint and stays where it is.
proc new_cells {before movable} {
  global block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [vt_stem [dict get $before $name]] eq [vt_stem $master]} continue
    lappend movable $name
  }
  return $movable
}

proc vt_stem {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

# A late register's clock is made earlier by swapping the buffers and gates
# of its branch to SLVT, from the leaf upward, one cell a register in each
# pass. Every flavour has the same footprint and pins, so no wire changes,
# which moving the register to an earlier net did: its new branch was routed
# long and reached 324 ps of slew.
proc faster_clock {iterms} {
  set swapped [dict create]
  foreach iterm $iterms {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master]} break
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        if {![dict exists $swapped [$inst getName]]} {
          $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
          dict set swapped [$inst getName] 1
        }
        break
      }
      set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
  }
  return [dict size $swapped]
}

# A cell on a short path is swapped to the next slower flavour (SLVT to
# LVT, LVT to RVT) while setup through it keeps hold_setup_ps. The swap
# keeps footprint and wires, and the launching register counts as a cell of
# its path. A swap is undone when it leaves setup short, hold at its
# endpoint no better, or the worst hold more than 0.5 ps worse. A register's
# scan-enable pin is checked too, since its setup time grows with the swap.
proc slower_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { return ${stem}R }
  return ""
}

proc setup_through {inst} {
  set slack 1e9
  set cell [sta::find_instance [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && (![$iterm isInputSignal] || [$iterm isClocked])} continue
    set pin [$cell find_pin [[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

proc slower_data {target_ps setup_ps} {
  set swapped 0
  set tried [dict create]
  for {set pass 1} {$pass <= 6} {incr pass} {

    # A swap updates the timing graph and leaves the path objects stale, so
    # the endpoints and their cells are listed by name first.
    set plan {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $target_ps] {
      set start [get_full_name [get_property $end startpoint]]
      set data 0
      set cells {}
      set pins [[$end path] pins]
      if {[get_full_name [lindex $pins 0]] eq [get_full_name [$end pin]]} {
        set pins [lreverse $pins]
      }
      foreach pin $pins {
        if {!$data} {
          if {[get_full_name $pin] ne $start} continue
          set data 1
        }
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        lappend cells [[[sta::sta_to_db_pin $pin] getInst] getName]
      }
      lappend plan [list [get_full_name [$end pin]] $cells]
    }
    if {[llength $plan] == 0} break

    set done 0
    foreach item $plan {
      lassign $item endpoint cells
      foreach name $cells {
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set slower [slower_flavour $master]
        if {$slower eq ""} continue
        set hold_before [get_property [sta::find_pin $endpoint] slack_min]
        set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
        $inst swapMaster [[ord::get_db] findMaster $slower]
        set hold_after [get_property [sta::find_pin $endpoint] slack_min]
        set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set worst_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {[setup_through $inst] < $setup_ps || $setup_after < min($setup_before, $setup_ps) \
              || $hold_after <= $hold_before || $worst_after < $worst_before - 0.5} {
          puts [format "eco: %s stays %s, setup through %.1f, worst setup %.1f, hold at %s %+.1f to %+.1f ps, worst %+.1f to %+.1f" \
                  $name $master [setup_through $inst] $setup_after $endpoint $hold_before $hold_after $worst_before $worst_after]
          $inst swapMaster [[ord::get_db] findMaster $master]
          continue
        }
        incr swapped
        incr done
        puts [format "eco: %s to %s, hold at %s %+.1f to %+.1f ps, worst %+.1f ps" $name $slower $endpoint \
                $hold_before $hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        if {$hold_after >= $target_ps} break
      }
    }
    puts [format "eco: hold pass %d, %d endpoints under %.1f ps, %d cells slowed, worst hold %+.1f ps" \
            $pass [llength $plan] $target_ps $done [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$done == 0} break
  }
  return $swapped
}

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

# The pins of each signal net, with the place, orientation and master of
# their cells
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                       [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc begin_edits {} {
  global before_cells before_pins
  remove_fillers
  global_route -start_incremental
  set before_cells [snapshot]
  set before_pins  [net_pins]
}

proc unroute {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# The detailed router routes every signal net inside its global route, as
# the flow's route stage does. Its markers are counted from its report.
proc detail_route {} {
  set report [file rootname $::env(ECO_OUT)]_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  set channel [open $report]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
  puts "eco: detailed route left $markers violations"
  return $markers
}

# The nets whose pins changed or moved get new global routes; the others
# keep the flow's. Every signal net then loses its wires, and the router
# draws them again inside those routes.
proc finish_edits {} {
  global block before_pins
  set changed 0
  set wired 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} continue
    incr changed
    if {[[$block findNet $name] getWire] ne "NULL"} { incr wired }
  }
  puts "eco: $changed nets changed, $wired of them still with wires"
  global_route -end_incremental

  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr removed [unroute $net]
  }
  puts "eco: wires of $removed signal nets removed, global routes kept"

  # New cells come without supply nets, so their rails are tied before the
  # router reads them.
  global_connect
  set markers [detail_route]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # The database goes out before any extraction, which rewrites every wire
  # and drops the router's patches.
  write_db $::env(ECO_OUT)
  if {$markers > 0} {
    error "eco: $markers routing violations left in [file rootname $::env(ECO_OUT)]_drc.rpt"
  }
}

if {$::env(ECO_ROUND) eq "report"} {

  # The figures of the routed block alone, with no edit
  figures routed
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  }
  puts "eco: [llength [off_registers 1]] registers late and [llength [off_registers -1]] early of the window"
  report_tns -digits 1

} elseif {$::env(ECO_ROUND) eq "1"} {

  # -----------------------------------------------------------------------------
  # Port buffers, clock-pin slew, registers off the window, setup and hold
  # -----------------------------------------------------------------------------

  figures routed

  # Every edit is chosen on the extracted routed block, before the first edit.
  set slow [dict create]
  foreach item [clock_slews] {
    lassign $item pin slew
    if {$slew <= $clock_slew_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow [[$iterm getNet] getName] [list $iterm $pin]
  }
  set late_pins  [off_registers 1]
  set early_pins [off_registers -1]

  begin_edits
  set movable {}

  # Scan stitching reconnected some chain ends after the ports were buffered,
  # so those outputs are driven straight from a flop.
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set name [$bterm getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins [get_ports $name] \
      -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name port_buffer_$port_buffers
    incr port_buffers
  }
  puts "eco: $port_buffers output ports buffered"

  # Some leaf buffers were legalised far from their registers, and the branch
  # balancing hung a few registers on nets up to 80 um away. A driver whose
  # slow sinks lie together is moved to them, and any other group of slow
  # sinks gets a buffer of its own.
  set moved 0
  set added 0
  dict for {name items} $slow {
    set net [$block findNet $name]
    set driver [[driver_of $net] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= 2 * $cluster_um && [regexp {^BUF} [[$driver getMaster] getName]]} {
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      lappend movable [$driver getName]
      incr moved
      continue
    }
    set left $items
    while {[llength $left] > 0} {
      lassign [centre [[lindex $left 0 0] getInst]] x0 y0
      set group {}
      set rest {}
      foreach item $left {
        lassign [centre [[lindex $item 0] getInst]] x y
        if {abs($x - $x0) + abs($y - $y0) <= $cluster_um} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach item $group {
        lassign [centre [[lindex $item 0] getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [lindex $item 1]
      }
      set count [llength $group]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $name] -load_pins $pins \
        -location [list [expr {$sx / $count}] [expr {$sy / $count}]] -buffer_name clock_repeater_$added
      incr added
      set left $rest

      # A repeater behind a buffer adds a stage and made 51 registers late, so
      # it takes the buffer's input and stands in for it.
      set repeater [[driver_of [[lindex $group 0 0] getNet]] getInst]
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        [$repeater findITerm A] disconnect
        [$repeater findITerm A] connect [[$driver findITerm A] getNet]
      }
    }

    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "eco: [dict size $slow] clock nets over $clock_slew_ps ps, $moved drivers moved, $added buffers added"

  # Each pass moves the mean too, so the window is measured again until no
  # register is late of it or no branch has a slower cell left.
  for {set pass 1} {$pass <= 8} {incr pass} {
    if {[llength $late_pins] == 0} break
    set swapped [faster_clock $late_pins]
    puts "eco: pass $pass, [llength $late_pins] late registers, $swapped clock cells swapped to SLVT"
    if {$swapped == 0} break
    set late_pins [off_registers 1]
  }
  pad_early [off_registers -1]

  # The worst setup paths already run on SLVT cells, so their launching
  # registers are clocked earlier by the same swaps, as long as the window
  # holds and the worst slack improves.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set before_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$before_slack >= $setup_margin_ps} break
    set launches {}
    foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                   -slack_max $setup_margin_ps] {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port]} continue
      set clock_pin [[[sta::sta_to_db_pin $start] getInst] findITerm CLK]
      if {$clock_pin ne "NULL"} { lappend launches $clock_pin }
    }
    set swapped [faster_clock $launches]
    set after_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "eco: setup pass %d, %d launching registers, %d clock cells swapped, worst %+.1f to %+.1f ps" \
            $pass [llength $launches] $swapped $before_slack $after_slack]
    if {$swapped == 0 || $after_slack <= $before_slack || [llength [off_registers 1]] > 0} break
  }

  # Setup and hold are repaired in the same round, so that the block is
  # routed once. Setup is repaired by Vt swaps alone, which change no wire.
  # A cell sized up for setup moved its pins, and the global route that its
  # net then took gave 0.34 ns of slew on a 24-load net.
  unset_dont_use [get_lib_cells */SDFH*]
  if {[catch {repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -verbose} message]} {
    puts "eco: setup repair stopped: $message"
  }
  repair_timing -hold -hold_margin $hold_margin_ps -verbose

  legalise [new_cells $before_cells $movable]
  figures edited
  finish_edits

} elseif {$::env(ECO_ROUND) eq "vt"} {

  # ---------------------------------------------------------------------------
  # Vt swaps on the routed ECO block
  # ---------------------------------------------------------------------------

  # The redrawn wires move each path by a few ps, and the scan_en tree of the
  # first round's block came out 8 ps slower than its timer read. This round
  # reads the routed ECO block's own extraction and repairs setup by Vt swaps
  # alone, which its timer then reads with the parasitics that sign-off
  # reads. repair_timing removes the wires of every net on a cell that it
  # swaps, which left two nets open, so this session only lists the swaps,
  # and eco_swap.tcl makes them on the routed database with odb alone.
  # Hold at the fast corner is then raised to hold_target_ps by swaps to
  # slower flavours, mostly of launching registers on scan hops.
  # The global router's callbacks crash on a swap (signal 11 in addDirtyNet)
  # unless its incremental mode is open, though nothing is routed again.
  figures routed
  set before_cells [snapshot]
  global_route -start_incremental
  unset_dont_use [get_lib_cells */SDFH*]
  if {[catch {repair_timing -setup -setup_margin $vt_margin_ps -sequence vt_swap -verbose} message]} {
    puts "eco: setup repair stopped: $message"
  }
  puts "eco: [slower_data $hold_target_ps $hold_setup_ps] cells slowed for hold"
  figures edited
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
  }

  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before_cells $name]} {
      error "eco: $name is new, and this round may only swap Vt flavours"
    }
    if {[dict get $before_cells $name] eq $master} continue
    if {[vt_stem [dict get $before_cells $name]] ne [vt_stem $master]} {
      error "eco: $name went from [dict get $before_cells $name] to $master, not a Vt swap"
    }
    lappend swaps [list $name $master]
  }
  set channel [open $::env(ECO_SWAPS) w]
  puts $channel [join $swaps \n]
  close $channel
  puts "eco: [llength $swaps] Vt swaps listed in $::env(ECO_SWAPS)"

} else {

  # ---------------------------------------------------------------------------
  # Registers off the window, and hold
  # ---------------------------------------------------------------------------

  # The clock edits of the first round move some registers' clocks, so the
  # registers outside the window and hold are repaired in a session of its
  # own, on the block extracted after them. ECO_ROUND=hold repairs hold alone,
  # for a patch on a block whose clocks are final.
  figures routed

  set late_pins  [off_registers 1]
  set early_pins [off_registers -1]
  begin_edits
  if {$::env(ECO_ROUND) eq "2"} {
    faster_clock $late_pins
    pad_early $early_pins
  }
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  legalise [new_cells $before_cells {}]
  figures edited
  finish_edits
}
