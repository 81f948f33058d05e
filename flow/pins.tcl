# =============================================================================
# pins.tcl  Block pins by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set middle  [expr {($core_lx + $core_ux) / 2}]

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

# The SRAMs take 84 um at the north and south ends of the west and east
# edges, and their metal blocks M1 to M4 there. Stream pins stay in the
# middle band between the rows.
set macro_height 84.0
set macro_width  16.72
set channel      $::env(MACRO_CHANNEL)
set band_lo [expr {$core_ly + $macro_height + 1.0}]
set band_hi [expr {$core_uy - $macro_height - 1.0}]
set gap_lx  [expr {$core_lx + 2 * $macro_width + $channel}]
set gap_ux  [expr {$core_ux - 2 * $macro_width - $channel}]

# -----------------------------------------------------------------------------
# West: ingest
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_like $block s_axis_*] -region left:$band_lo-$band_hi

# -----------------------------------------------------------------------------
# East: cleaned grid and estimates
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_like $block {m_grid_* m_est_*}] -region right:$band_lo-$band_hi

# -----------------------------------------------------------------------------
# North: register port
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_like $block {apb_*}] -region top:$gap_lx-$gap_ux

# -----------------------------------------------------------------------------
# South: clock, reset and scan
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names {clk rst_n} \
  -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names {scan_en} \
  -region bottom:[expr {$middle + 1.0}]-[expr {$middle + 3.0}]

# Chain i runs in the i-th of equal columns from the west, so its two pins
# sit together under that column. The last chain is the apb_clk chain,
# whose pins stay beside the clock.
set chains [llength [ports_like $block scan_in*]]
set column [expr {($core_ux - $core_lx) / ($chains - 1)}]
for {set i 0} {$i < $chains - 1} {incr i} {
  set x1 [expr {$core_lx + $i * $column + 1.0}]
  set x2 [expr {$core_lx + ($i + 1) * $column - 1.0}]
  if {$x1 < $middle + 4.0 && $x2 > $middle - 5.0} {
    if {($x1 + $x2) / 2 < $middle} {
      set x2 [expr {$middle - 5.0}]
    } else {
      set x1 [expr {$middle + 4.0}]
    }
  }
  set_io_pin_constraint -pin_names [list scan_in\[$i\] scan_out\[$i\]] -region bottom:$x1-$x2
}
set last [expr {$chains - 1}]
set_io_pin_constraint -pin_names [list scan_in\[$last\] scan_out\[$last\]] \
  -region bottom:[expr {$middle - 4.0}]-[expr {$middle - 1.0}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
