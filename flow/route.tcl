# =============================================================================
# route.tcl  Global routing layers and adjustments
# =============================================================================

# Signals stay on M2 to M7; M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 is crowded by the rails and the cell pins.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

# The early clock gates get a scan_en branch of their own.
source [file join [file dirname [info script]] scan_enable.tcl]
