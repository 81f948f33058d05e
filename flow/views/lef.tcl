# =============================================================================
# lef.tcl  Abstract of the routed block
# =============================================================================

read_db $::env(VIEW_ODB)

set block [ord::get_db_block]
set abstract $::env(VIEW_DIR)/crsic.lef
set draft $::env(VIEW_WORK)/crsic_abstract.lef

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The writer gives every signal pin and the VDD and VSS straps on M8 and M9.
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set text [read $file]
close $file

foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    error "the abstract has no pin $net"
  }
  foreach layer {M8 M9} {
    if {![regexp "USE $use ;" $body] || ![regexp "LAYER $layer ;" $body]} {
      error "pin $net of the abstract has no $use shape on $layer"
    }
  }
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# The writer covers every layer that holds a shape, M8 and M9 included, which
# would bury the supply straps that the top connects to. The outline is
# blocked on M1 to M7 only, and M8 and M9 hold nothing but the straps.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%g %g %g %g" \
  [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n     RECT  $outline ;\n"
}
append obstructions "  END\n"

if {![regsub "\n  OBS\n.*?\n  END\n" $text "\n$obstructions" text]} {
  error "the abstract has no obstruction section"
}

set file [open $abstract w]
puts -nonewline $file $text
close $file
