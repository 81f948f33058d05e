# =============================================================================
# floorplan.tcl  Core outline from the synthesised area
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

# Flops are counted at the area of their scan twin, which replaces them
# after the floorplan.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_master $master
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

set utilisation [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set channel     $::env(MACRO_CHANNEL)
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]

set core_area   [expr {($cell_area + $macro_area) / $utilisation}]
set core_width  [expr {sqrt($core_area / $aspect)}]

# The macro rows need four macros, two channels and a centre gap of at
# least one channel across the core.
set row_width [expr {4 * $macro_width + 3 * $channel}]
if {$core_width < $row_width} {
  set core_width $row_width
}

set site_width 0.054
set row_height 0.270
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]
set margin      1.08

puts "Floorplan: standard cells    [format %9.1f $cell_area] um2 ($flops flops as scan flops)"
puts "Floorplan: macros            [format %9.1f $macro_area] um2"
puts "Floorplan: core at [format %.0f%% [expr {100 * $utilisation}]]        [format %9.1f $core_area] um2"
puts "Floorplan: core              [format %.3f $core_width] x [format %.3f $core_height] um"
puts "Floorplan: utilisation       [format %.1f%% [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
