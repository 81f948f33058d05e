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
# SRAM clock branch
# -----------------------------------------------------------------------------

# Each SRAM's gate is moved up the tree so that the macro is clocked ahead
# of the registers (sram_clock.tcl), and the port budgets are read again on
# the changed tree.
# SRAM_CLOCK_LEAD_PS = 0 leaves the gates where the tree builder put them.
if {![info exists ::env(SRAM_CLOCK_LEAD_PS)] || $::env(SRAM_CLOCK_LEAD_PS) != 0} {
  source [file join [file dirname $::env(CRSIC_SDC)] sram_clock.tcl]
  estimate_parasitics -placement
  ::sram_clock::build
  estimate_parasitics -placement
  read_sdc $::env(CRSIC_SDC)
  ::sram_clock::report
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The platform bars SDF* so that synthesis maps plain flops. The scan flops
# placed since may be resized.
unset_dont_use [get_lib_cells */SDFH*]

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

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
if {[namespace exists ::sram_clock]} { ::sram_clock::report }
report_worst_slack -max
report_worst_slack -min
report_tns
