# ==============================================================================
# crsic.toml  Sign-off configuration of the crsic block
# ==============================================================================

include  = "signoff/crsic.limits.toml"
design   = "design.json"

# At 54,000 cells and eight SRAMs the default time-outs are too short.
patience = 3

[files]
synth = "build/flow/orfs/results/asap7/crsic/base/1_2_yosys.v"
odb   = "build/flow/orfs/results/asap7/crsic/base/6_final.odb"
gds   = "build/flow/orfs/results/asap7/crsic/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/crsic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/crsic_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.apply_request", "u_config_cdc.apply_ack",
          "u_config_cdc.event_request", "u_config_cdc.event_ack"]
reason = "four-phase apply and event handshakes, each bit through crsic_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.core_reset", "busy"]
reason = "CORE_RESET and BUSY cross as levels through crsic_sync"

[[crossing]]
scheme = "qualified"
from   = ["shadow_cfg"]
reason = "the shadow is held from the APPLY write until the acknowledge; staging loads on the synchronised request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, assertion and release through crsic_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronisers take SI, so the reset inputs reach no register"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is held in capture and in shift, and changes only between them"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the synthesised flops after the floorplan and are stitched after placement"
