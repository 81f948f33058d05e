# =============================================================================
# check_lef.tcl  Abstract and physical netlist read back by openroad
# =============================================================================

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc microns {value} {
  return [expr {double($value) / 1000}]
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The netlist is linked before the abstract is read, so that the name crsic
# means the netlist's module.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEW_DIR)/crsic_physical.v
link_design crsic
set netlist [ord::get_db_block]

read_lef $::env(VIEW_DIR)/crsic.lef
set master [[ord::get_db] findMaster crsic]
if {$master eq "NULL"} {
  error "crsic.lef holds no macro crsic"
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set source [odb::dbDatabase_create]
odb::read_db $source $::env(VIEW_ODB)
set block [[$source getChip] getBlock]
set die [$block getDieArea]

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"
}

# Layers of each pin, in the abstract and in the database.
set abstract {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set abstract [$mterm getName] [[$box getTechLayer] getName] 1
    }
  }
}
set routed {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set routed [$bterm getName] [[$box getTechLayer] getName] 1
    }
  }
}

set signals 0
dict for {name layers} $routed {
  if {$name in {VDD VSS}} continue
  incr signals
  if {![dict exists $abstract $name]} {
    fail "pin $name is missing from the abstract"
  } elseif {[lsort [dict keys [dict get $abstract $name]]] ne [lsort [dict keys $layers]]} {
    fail "pin $name on [dict keys [dict get $abstract $name]], in the database on [dict keys $layers]"
  }
}
dict for {name layers} $abstract {
  if {![dict exists $routed $name] && $name ni {VDD VSS}} { fail "pin $name is not in the database" }
}

foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  if {[$mterm getSigType] ne $type} { fail "$name is [$mterm getSigType], not $type" }
  set layers [lsort [dict keys [dict get $abstract $name]]]
  if {$layers ne {M8 M9}} { fail "$name on $layers, not on M8 and M9" }
}

set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set blocked [lsort [dict keys $blocked]]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "obstructions on $blocked, not on M1 to M7"
}

# -----------------------------------------------------------------------------
# Physical netlist
# -----------------------------------------------------------------------------

set ports [lsort [lmap bterm [$netlist getBTerms] { $bterm getName }]]
set pins  [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
if {$ports ne $pins} {
  fail "the physical netlist's ports differ from the abstract's pins"
}
if {[llength [$netlist getInsts]] != [llength [$block getInsts]]} {
  fail "[llength [$netlist getInsts]] instances in the physical netlist, [llength [$block getInsts]] in the database"
}

if {$failures} {
  error "$failures failures"
}
puts [format "PASS  crsic.lef: %.3f x %.3f um, %d signal pins as in the database, VDD and VSS on M8 and M9, obstructions on M1 to M7" \
  [microns [$master getWidth]] [microns [$master getHeight]] $signals]
puts [format "PASS  crsic_physical.v: %d instances, ports as in the abstract" [llength [$netlist getInsts]]]
