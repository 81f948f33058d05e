# =============================================================================
# crsic_unmatched.sdc  Constraints with an exception that matches nothing
# =============================================================================

source flow/crsic_func.sdc

# The synchroniser name is misspelt, so check_flow.tcl must fail.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] \
  -to [get_pins u_config_cdc.u_apply_request_synch.stage1*/D]
