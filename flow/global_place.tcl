# =============================================================================
# global_place.tcl  Scan chains and spare gates after global placement
# =============================================================================

# Port and scan buffers have no supply nets yet.
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

source $::env(FLOW_DIR)/spares.tcl
