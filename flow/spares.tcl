# =============================================================================
# spares.tcl  Spare gates for metal-only ECOs
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# Each group holds one gate of each kind and a tie cell that holds all their
# inputs low. No flop is spared, so scan and clock gating stay as they are.
set kinds {
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {kind name} $kinds {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 920 "Spares: no master $name"
  }
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Groups sit at the centres of an 8 x 11 grid over the core, about 20 um
# apart, and a centre within 3 um of a macro is dropped.
set columns 8
set rows    11
set keep_out [expr {round(3.0 * $dbu)}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc near_macro {macros x y margin} {
  foreach box $macros {
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
        $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The gates are placed side by side from the grid point and left to the
# legaliser.
set spares   {}
set tie_nets {}
set groups 0
set gates  0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[near_macro $macros $x $y $keep_out]} {
      continue
    }
    set prefix spare_${column}_${row}

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set offset [[$tie getMaster] getWidth]

    foreach {kind name} $kinds {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      set offset [expr {$offset + [$master getWidth]}]
      incr gates
    }
    lappend tie_nets $tie_net
    incr groups
  }
}

puts "Spares: $groups groups, $gates gates and $groups tie cells, grid\
      [format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um"

# -----------------------------------------------------------------------------
# Supplies and protection
# -----------------------------------------------------------------------------

# dont_touch keeps repair from removing or resizing the spares. It also
# stops global_connect on their supply pins, so it is set afterwards.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
