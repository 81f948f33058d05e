# =============================================================================
# scan_enable.tcl  Short scan_en branch to the early clock gates
# =============================================================================

# The unit clock gates stand near the root and are clocked about 300 ps
# before the registers, so the scan_en tree, built for 9,600 flops, leaves
# them too little of the period. Each gate whose SE pin has less than the
# margin gets its scan_en from a buffer of its own branch, fed from the port
# buffer.
set block  [ord::get_db_block]
set margin 40.0

# The branch is built once, at global routing. A later session that reads
# the routing settings finds it and leaves it.
if {[$block findInst scan_en_gate_buffer] ne "NULL"} {
  return
}

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffer
# -----------------------------------------------------------------------------

set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 930 "scan_en: the port has no buffer"
}
set source_net [[$port_buffer findITerm Y] getNet]

# -----------------------------------------------------------------------------
# Gates short of the margin
# -----------------------------------------------------------------------------

set gates {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/SE] slack_max]
  if {$slack >= $margin} {
    continue
  }
  lappend gates $inst
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts [format "scan_en: %-28s SE slack %+7.1f ps" [$inst getName] $slack]
}

# -----------------------------------------------------------------------------
# Branch
# -----------------------------------------------------------------------------

if {[llength $gates] > 0} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master scan_en_gate_buffer]
  set net    [odb::dbNet_create $block scan_en_gates]
  $buffer setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach inst $gates {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $net
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  foreach inst $gates {
    puts [format "scan_en: %-28s SE slack %+7.1f ps on the branch" [$inst getName] \
            [get_property [get_pins [$inst getName]/SE] slack_max]]
  }
}
