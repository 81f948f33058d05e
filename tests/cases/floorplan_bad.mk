# =============================================================================
# floorplan_bad.mk  Floorplan settings that check_floorplan.py must refuse
# =============================================================================

# The outline before RTL freeze, computed from the netlist at 57%
export DIE_AREA                = 0 0 157.410 235.170
export CORE_AREA               = 1.08 1.08 156.330 234.090
export CORE_UTILIZATION_TARGET = 70
export CORE_ASPECT             = 1.0
export MACRO_CHANNEL           = 30.0
export MACRO_ROWS_HALO_X       = 1.0
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M9
