# =============================================================================
# floorplan.tcl  Area report against the fixed outline
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

# Flops are counted at the area of their scan twin, which replaces them
# after the floorplan.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA in config.mk hold the outline fixed at RTL freeze.
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area   [expr {$core_width * $core_height}]

puts "Floorplan: standard cells    [format %9.1f $cell_area] um2 ($flops flops as scan flops)"
puts "Floorplan: macros            [format %9.1f $macro_area] um2"
puts "Floorplan: core              [format %.3f $core_width] x [format %.3f $core_height] um"
puts "Floorplan: height to width   [format %.3f [expr {$core_height / $core_width}]]"
puts "Floorplan: synthesised area  [format %.1f%% [expr {100 * ($cell_area + $macro_area) / $core_area}]] of the core\
      (routed target $::env(CORE_UTILIZATION_TARGET)%)"
