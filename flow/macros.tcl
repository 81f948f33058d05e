# =============================================================================
# macros.tcl  SRAM rows, halos and channel blockages
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}*u_macro" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "No SRAM instance matches ${name}*u_macro"
}

# -----------------------------------------------------------------------------
# Rows of four
# -----------------------------------------------------------------------------

# The fakeram pins are on the LEF's west edge, so MY turns them east. The
# south row is the north row mirrored about the horizontal centre line.
set channel      $::env(MACRO_CHANNEL)
set sample       [find_macro $block u_sram_g0]
set macro_width  [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]
set gap          [expr {$core_ux - $core_lx - 4 * $macro_width - 2 * $channel}]

set column_x [list \
  $core_lx \
  [expr {$core_lx + $macro_width + $channel}] \
  [expr {$core_lx + 2 * $macro_width + $channel + $gap}] \
  [expr {$core_ux - $macro_width}]]
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly

set placement {
  u_sram_g1  0 north MY
  u_sram_ea0 1 north R0
  u_sram_eb0 2 north MY
  u_sram_fs0 3 north R0
  u_sram_g0  0 south R180
  u_sram_ea1 1 south MX
  u_sram_eb1 2 south R180
  u_sram_fs1 3 south MX
}

foreach {name column row orientation} $placement {
  set inst [find_macro $block $name]
  set x [lindex $column_x $column]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # place_macro rounds the origin up to put the pins on track, which can
  # push a north macro past the core edge: step it down a row at a time.
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.27}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation \
      -allow_overlap
  }
  set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if {$row eq "north"} {
    set north_y $y
  }
  $inst setPlacementStatus FIRM
  puts "Macro: [format %-22s [$inst getName]] [format %-4s $orientation] at [format {%.3f %.3f} $x $y]"
}

puts "Macro: channels [format %.2f $channel] um, centre gap [format %.2f $gap] um"

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------

# The soft blockage keeps the global placer off the end of each channel
# that opens on the middle band, where every macro wire leaves. Strips
# beside the pin edges stay open for the macro-side registers.
set mouth_depth 10.0
set pin_strip   4.0

foreach left {0 2} {
  set x1 [expr {[lindex $column_x $left] + $macro_width + $pin_strip}]
  set x2 [expr {[lindex $column_x [expr {$left + 1}]] - $pin_strip}]
  foreach {y1 y2} [list \
      $north_y [expr {$north_y + $mouth_depth}] \
      [expr {$south_y + $macro_height - $mouth_depth}] [expr {$south_y + $macro_height}]] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
    puts "Blockage: soft ([format %.2f $x1] [format %.2f $y1]) ([format %.2f $x2] [format %.2f $y2])"
  }
}
