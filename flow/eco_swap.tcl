# =============================================================================
# eco_swap.tcl  Vt swaps on a routed database, wires kept
# =============================================================================

read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc wired {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

set before [wired]
set channel [open $::env(ECO_SWAPS)]
set swaps [split [string trim [read $channel]] \n]
close $channel

foreach line $swaps {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco_swap: no instance $name or master $master"
  }
  $inst swapMaster $cell
}

# Every flavour has the same footprint and pins, so no wire may change.
set after [wired]
puts "eco_swap: [llength $swaps] swaps, $before nets with wires before and $after after"
if {$after != $before} {
  error "eco_swap: [expr {$before - $after}] nets lost their wires"
}
write_db $::env(ECO_OUT)
