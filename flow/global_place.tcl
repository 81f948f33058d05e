# =============================================================================
# global_place.tcl  Scan chains and spare gates after global placement
# =============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl

# Port, scan and spare cells have no supply nets yet.
global_connect
