# =============================================================================
# clock_repair.tcl  Port budgets on the built tree, then repair
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port delays count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(CRSIC_SDC)

# -----------------------------------------------------------------------------
# Leaves, branch balance and the SRAM branch
# -----------------------------------------------------------------------------

source [file join [file dirname $::env(CRSIC_SDC)] clock_balance.tcl]
source [file join [file dirname $::env(CRSIC_SDC)] clock_sram.tcl]
estimate_parasitics -placement
::clock_balance::run
::clock_sram::run
detailed_placement
estimate_parasitics -placement
read_sdc $::env(CRSIC_SDC)
::clock_balance::report balanced
::clock_sram::report

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The platform bars SDF* so that synthesis maps plain flops. The scan flops
# placed since may be resized.
unset_dont_use [get_lib_cells */SDFH*]

# The tree is balanced and must stay so: repair leaves its buffers alone.
# The gates stay free, since repair buffers their enable nets, and the
# platform's dont-use list already keeps them from being resized.
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend tree_cells $inst
    }
  }
}

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

# The first flop of a chain can be clocked 100 ps after the mean arrival that
# its scan_in budget counts from, and buffers alone left 41 ps of hold there.
# The platform bars the HB delay cells with the weak drives, so they are
# freed for a second hold pass only.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]

foreach inst $tree_cells { $inst setDoNotTouch 0 }

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
::clock_balance::report repaired
::clock_sram::report
report_worst_slack -max
report_worst_slack -min
report_tns
