# =============================================================================
# leakage.tcl  Leakage recovery by Vt swaps on the routed block
# =============================================================================

# Each session loads one corner: LEAKAGE_ROUND=setup chooses the swaps at
# SS, hold checks them at FF and takes back those that cost hold, report
# gives a corner's figures on the swapped database as written. Only data cells and
# registers are swapped. The clock network keeps its cells, so the clock
# arrivals that sign-off judges stay as they are.
set setup_margin_ps 5.0
set hold_floor_ps   6.0

# A swap moves other paths by fractions of a ps through the clock pins and
# pin loads that it changes, so each swap keeps a cushion above the margin
# and the whole block is judged against the margin every 100 swaps.
set cushion_ps      1.0

# A path with 300 ps of slack at SS loses at most 0.4 of its 641 ps of
# delay when every cell on it slows by a flavour, the flop's clock to output
# and setup included (kit's tables: 23 to 35%), so every cell whose paths
# keep that slack is swapped at once. The rest are swapped one at a time.
set bulk_slack_ps 300.0

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAKAGE_IN)
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. The parasitics come first, or the
# pick is made on timing without wires, as sign-off never does.
read_spef $::env(LEAKAGE_SPEF)
read_sdc $::env(CRSIC_SDC)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set corner $::env(LEAKAGE_CORNER)

# Leakage and delay of every master, from flow/vt_table.py
set channel [open $::env(LEAKAGE_TABLE)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "master*" $line]} continue
  lassign [split $line \t] master leakage_ss leakage_tt leakage_ff delay_ss
  set leakage($master) [dict create SS $leakage_ss TT $leakage_tt FF $leakage_ff]
  set delay($master) $delay_ss
}
close $channel

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc slower_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { return ${stem}R }
  return ""
}

proc flavour {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> found
  return [dict get {SL SLVT L LVT R RVT} $found]
}

# Worst setup slack of the paths through a cell, its scan enable included
proc setup_through {inst} {
  set slack 1e9
  set cell [sta::find_instance [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && (![$iterm isInputSignal] || [$iterm isClocked])} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [$cell find_pin [[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# The timer's running worst slack drifted by up to -1,200 ps after some
# hundreds of swaps while every path that it reported still met, so the
# worst slack is read from a search of the paths.
# A swap also changes the load on the drivers of its inputs and the slews
# into the cells that it drives, so their paths are judged as well.
proc setup_around {inst} {
  set slack [setup_through $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isClocked] || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$other isOutputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm isOutputSignal] && ![$other isInputSignal]} continue
      set cell [sta::find_instance [$neighbour getName]]
      foreach pin_term [$neighbour getITerms] {
        if {![$pin_term isOutputSignal] || [$pin_term getNet] eq "NULL"} continue
        set pin [$cell find_pin [[$pin_term getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
  }
  return $slack
}

proc worst {kind} {
  set slack 1e9
  foreach end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return $slack
}

proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Buffers, inverters and clock gates reached from the clock ports
proc clock_cells {} {
  global block
  set cells [dict create]
  set nets {}
  foreach port {clk apb_clk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $cells
}

# The newest swaps go back, newest first, until the worst setup holds the
# floor again.
proc take_back {recent_name swaps_name originals_name floor} {
  upvar $recent_name recent $swaps_name swaps $originals_name originals
  global block
  set count 0
  set recent [lreverse $recent]
  while {[worst max] < $floor && [llength $recent] > 0} {
    lassign [lindex $recent 0] name previous
    set recent [lrange $recent 1 end]
    swap [$block findInst $name] $previous
    if {[dict get $originals $name] eq $previous} {
      dict unset swaps $name
      dict unset originals $name
    } else {
      dict set swaps $name $previous
    }
    incr count
  }
  set recent {}
  return $count
}

proc read_swaps {path} {
  set channel [open $path]
  set swaps [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name master
    dict set swaps $name $master
  }
  close $channel
  return $swaps
}

proc write_swaps {path swaps} {
  set channel [open $path w]
  dict for {name master} $swaps {
    puts $channel [list $name $master]
  }
  close $channel
}

# Swaps by kind and flavour, and the leakage that they save by the kit's
# tables at each corner
proc summary {swaps originals} {
  global block leakage
  set kinds [dict create]
  set saved [dict create SS 0.0 TT 0.0 FF 0.0]
  dict for {name master} $swaps {
    set before [dict get $originals $name]
    set kind [expr {[regexp {^(SDF|DFF|DLL|DHL)} $master] ? "register" : "logic"}]
    dict incr kinds "$kind [flavour $before] to [flavour $master]"
    foreach corner {SS TT FF} {
      dict set saved $corner [expr {[dict get $saved $corner] + [dict get $leakage($before) $corner] \
                                     - [dict get $leakage($master) $corner]}]
    }
  }
  dict for {kind count} $kinds {
    puts [format "leakage: %-22s %6d swaps" $kind $count]
  }
  puts [format "leakage: %d swaps save %.4f mW at SS, %.4f mW at TT, %.4f mW at FF by the kit's tables" \
          [dict size $swaps] [expr {[dict get $saved SS] * 1e-9}] [expr {[dict get $saved TT] * 1e-9}] \
          [expr {[dict get $saved FF] * 1e-9}]]
}

proc figures {label} {
  global corner
  puts [format "leakage %-8s %s setup %+.1f ps, hold %+.1f ps" $label $corner [worst max] [worst min]]
}

# The global router's callbacks crash on a swap unless its incremental
# mode is open, though nothing is routed again.
global_route -start_incremental

if {$::env(LEAKAGE_ROUND) eq "setup"} {

  # ---------------------------------------------------------------------------
  # Swaps chosen at SS
  # ---------------------------------------------------------------------------

  figures routed
  set start_setup [worst max]
  set floor [expr {min($setup_margin_ps, $start_setup)}]
  set clocks [clock_cells]

  # Candidates in order of leakage saved per ps of delay added, both read
  # from the kit's tables at SS
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [dict exists $clocks $name] || [[$inst getMaster] isBlock]} continue
    set slower [slower_flavour $master]
    if {$slower eq "" || ![info exists leakage($master)] || $delay($master) eq "-"} continue
    set gain [expr {[dict get $leakage($master) SS] - [dict get $leakage($slower) SS]}]
    set cost [expr {max($delay($slower) - $delay($master), 0.5)}]
    lappend candidates [list $name $master $slower [expr {$gain / $cost}]]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  puts "leakage: [llength $candidates] candidates, [dict size $clocks] clock cells kept"

  set originals [dict create]
  set swaps [dict create]

  # Cells whose paths all keep bulk_slack_ps
  set bulk {}
  foreach item $candidates {
    lassign $item name master slower
    if {[setup_through [$block findInst $name]] >= $bulk_slack_ps} { lappend bulk $item }
  }
  set recent {}
  foreach item $bulk {
    lassign $item name master slower
    swap [$block findInst $name] $slower
    dict set originals $name $master
    dict set swaps $name $slower
    lappend recent [list $name $master]
  }
  set bulk_back [take_back recent swaps originals $floor]
  figures bulk
  puts "leakage: [llength $bulk] cells with ${bulk_slack_ps} ps of setup slack swapped at once, $bulk_back taken back"

  # The rest one at a time, each kept only while the paths through it and
  # its neighbours keep the margin and the cushion. A second pass takes the
  # cells that the first made LVT. Where the whole block misses the margin
  # at a check, the newest swaps are taken back until it holds again.
  set started [clock seconds]
  set taken_back 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set kept 0
    set tried 0
    set recent {}
    foreach item $candidates {
      lassign $item name master slower
      set inst [$block findInst $name]
      set current [[$inst getMaster] getName]
      if {$pass == 1 && $current ne $master} continue
      if {$pass == 2} {
        if {![dict exists $swaps $name] || [flavour $current] ne "LVT"} continue
        set master $current
        set slower [slower_flavour $current]
      }
      if {[setup_through $inst] < $floor + $cushion_ps} continue
      incr tried
      swap $inst $slower
      if {[setup_around $inst] < $floor + $cushion_ps} {
        swap $inst $master
        continue
      }
      if {![dict exists $originals $name]} { dict set originals $name $master }
      dict set swaps $name $slower
      lappend recent [list $name $master]
      incr kept
      if {$kept % 100 == 0} {
        incr taken_back [take_back recent swaps originals $floor]
      }
      if {$kept % 1000 == 0} {
        puts [format "leakage: pass %d, %d kept of %d tried, worst setup %+.1f ps, %d taken back, %d s" $pass \
                $kept $tried [worst max] $taken_back [expr {[clock seconds] - $started}]]
      }
    }
    incr taken_back [take_back recent swaps originals $floor]
    figures "pass $pass"
    puts "leakage: pass $pass kept $kept of $tried swaps tried one at a time, $taken_back taken back in all"
  }

  # Slews into other cells move paths that do not pass through a swapped
  # cell, so the worst setup is judged once more over the whole block.
  if {[worst max] < $floor} {
    error "leakage: setup at SS is [worst max] ps after the swaps, under $floor ps"
  }
  summary $swaps $originals
  write_swaps $::env(LEAKAGE_SWAPS) $swaps
  set channel [open $::env(LEAKAGE_SWAPS).before w]
  dict for {name master} $originals { puts $channel [list $name $master] }
  close $channel

} elseif {$::env(LEAKAGE_ROUND) eq "hold"} {

  # ---------------------------------------------------------------------------
  # Hold at FF
  # ---------------------------------------------------------------------------

  # A slower capture register needs more hold, so where an endpoint falls
  # under the floor its register goes back, then any swapped cell on the
  # endpoint's shortest path, then the swapped registers on its clock net,
  # whose clock pins load the capture clock. Names are the database's, which
  # escape brackets where the timer's do not.
  figures routed
  set start_hold [worst min]
  set floor [expr {min($hold_floor_ps, $start_hold)}]
  set swaps [read_swaps $::env(LEAKAGE_SWAPS)]
  set originals [read_swaps $::env(LEAKAGE_SWAPS).before]
  dict for {name master} $swaps {
    swap [$block findInst $name] $master
  }
  figures swapped

  set undone 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set plan {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $floor] {
      set capture [[sta::sta_to_db_pin [$end pin]] getInst]
      set cells [list [$capture getName]]
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        lappend cells [[[sta::sta_to_db_pin $pin] getInst] getName]
      }
      set clock_pin [$capture findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        foreach iterm [[$clock_pin getNet] getITerms] {
          if {[$iterm isInputSignal]} { lappend cells [[$iterm getInst] getName] }
        }
      }
      lappend plan [list [get_full_name [$end pin]] $cells]
    }
    if {[llength $plan] == 0} break
    set done 0
    foreach item $plan {
      lassign $item endpoint cells
      foreach name $cells {
        if {![dict exists $swaps $name]} continue
        swap [$block findInst $name] [dict get $originals $name]
        dict unset swaps $name
        incr done
        if {[get_property [sta::find_pin $endpoint] slack_min] >= $floor} break
      }
    }
    incr undone $done
    puts [format "leakage: hold pass %d, %d endpoints under %.1f ps, %d swaps taken back, worst hold %+.1f ps" \
            $pass [llength $plan] $floor $done [worst min]]
    if {$done == 0} break
  }
  figures kept
  if {[worst min] < $floor} {
    error "leakage: hold at FF is [worst min] ps after the swaps, under $floor ps"
  }
  puts "leakage: $undone swaps taken back for hold"
  summary $swaps $originals
  write_swaps $::env(LEAKAGE_SWAPS).kept $swaps

} else {

  # ---------------------------------------------------------------------------
  # Figures of one corner on the database as written
  # ---------------------------------------------------------------------------

  figures written
  report_power -digits 4
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
}
