# =============================================================================
# place_repair.tcl  Setup repair before detailed placement
# =============================================================================

# The platform bars SDF* so that synthesis maps plain flops. The scan flops
# placed since may be resized.
unset_dont_use [get_lib_cells */SDFH*]

estimate_parasitics -placement
repair_timing_helper -setup
global_connect

report_worst_slack -max
report_tns
