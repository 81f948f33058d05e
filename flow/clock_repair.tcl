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
# Branch balance and the SRAM clock branch
# -----------------------------------------------------------------------------

# The clock gates and free registers are moved to the free-clock nets that
# bring each branch to the largest one, and each SRAM gate to the net that
# clocks its macro a lead ahead (clock_balance.tcl). The port budgets are
# read again on the changed tree.
source [file join [file dirname $::env(CRSIC_SDC)] clock_balance.tcl]
estimate_parasitics -placement
::clock_balance::run
estimate_parasitics -placement
read_sdc $::env(CRSIC_SDC)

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
::clock_balance::report repaired
report_worst_slack -max
report_worst_slack -min
report_tns
