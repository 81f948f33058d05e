# =============================================================================
# netlist.tcl  Final netlists with and without physical cells
# =============================================================================

read_db $::env(VIEW_ODB)

# -----------------------------------------------------------------------------
# Physical-only masters
# -----------------------------------------------------------------------------

# Fillers, taps and decaps have no signal pin. Tie cells drive a net, so
# they stay in the logic netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr used $name }
}
dict for {name count} $used {
  puts [format "physical  %-28s %6d" $name $count]
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

write_verilog -remove_cells $physical $::env(VIEW_DIR)/crsic.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/crsic_physical.v
