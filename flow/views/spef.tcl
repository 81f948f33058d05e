# =============================================================================
# spef.tcl  Parasitics of the routed block at each corner
# =============================================================================

read_db $::env(VIEW_ODB)

# -----------------------------------------------------------------------------
# Cut resistances
# -----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. These are the kit's values
# from its setRC.tcl, in ohms a cut.
set cuts {
  V1 17.2  V2 17.2  V3 17.2
  V4 11.8  V5 11.8
  V6  8.2  V7  8.2
  V8  6.3  V9  6.3
}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's rules hold one RC model, so every corner gets the same file.
foreach corner $::env(VIEW_CORNERS) {
  write_spef $::env(VIEW_DIR)/crsic_$corner.spef
}
