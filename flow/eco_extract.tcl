# =============================================================================
# eco_extract.tcl  Parasitics of the routed block for the ECO
# =============================================================================

# Extraction rewrites the wire of every net and drops the router's patches,
# so it runs in a session of its own and the database is never written.
read_db $::env(ECO_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
