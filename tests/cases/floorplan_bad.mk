# =============================================================================
# floorplan_bad.mk  Floorplan settings that check_floorplan.py must refuse
# =============================================================================

export CORE_UTILIZATION_TARGET = 70
export CORE_ASPECT             = 1.0
export MACRO_CHANNEL           = 30.0
export MACRO_ROWS_HALO_X       = 1.0
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M9
