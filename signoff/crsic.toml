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
from   = ["shadow_cfg", "u_apb_regs.enable"]
reason = "the shadow, ENABLE included, is held from the APPLY write until the acknowledge; staging loads on the synchronised request"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, assertion and release through crsic_reset_sync"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is held in capture and in shift, and changes only between them"

# ------------------------------------------------------------------------------
# Reserved register bits
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]",
          "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 24, and reserved bits read 0"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 15:11 or 31:25, and reserved bits are ignored on write"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the synthesised flops after the floorplan and are stitched after placement"
