# =============================================================================
# scan_enable.tcl  Short scan_en branch to the unit clock gates
# =============================================================================

# The unit clock gates stand near the centre and are clocked 200 to 250 ps
# before the registers, so the scan_en tree, built for 9,600 flops, leaves
# them too little of the period. They get scan_en from a branch of their
# own: one buffer beside the port buffer and one among the gates. Feeding
# buffers across the die straight from the port buffer loaded it so much
# that every gate came out later than on the tree.
set block [ord::get_db_block]

# The branch is built once, at global routing. A later session that reads
# the routing settings finds it and leaves it.
if {[$block findInst scan_en_gate_buffer_0] ne "NULL"} {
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
# Unit gates
# -----------------------------------------------------------------------------

set gates {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {![string match u_gate_*.u_icg [$inst getName]]} {
    continue
  }
  lappend gates $inst
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts [format "scan_en: %-28s SE slack %+7.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/SE] slack_max]]
}
if {[llength $gates] == 0} {
  utl::error FLW 931 "scan_en: no unit clock gate u_gate_*.u_icg"
}

# -----------------------------------------------------------------------------
# Branch
# -----------------------------------------------------------------------------

set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set near_port [odb::dbInst_create $block $master scan_en_gate_buffer_0]
set trunk     [odb::dbNet_create $block scan_en_gates_0]
set location  [$port_buffer getLocation]
$near_port setLocation [lindex $location 0] [lindex $location 1]
$near_port setPlacementStatus PLACED
[$near_port findITerm A] connect $source_net
[$near_port findITerm Y] connect $trunk

set near_gates [odb::dbInst_create $block $master scan_en_gate_buffer_1]
set branch     [odb::dbNet_create $block scan_en_gates_1]
$near_gates setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
$near_gates setPlacementStatus PLACED
[$near_gates findITerm A] connect $trunk
[$near_gates findITerm Y] connect $branch

foreach inst $gates {
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $branch
}

global_connect
detailed_placement
estimate_parasitics -placement
foreach inst $gates {
  puts [format "scan_en: %-28s SE slack %+7.1f ps on the branch" [$inst getName] \
          [get_property [get_pins [$inst getName]/SE] slack_max]]
}
