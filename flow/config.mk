# =============================================================================
# config.mk  ORFS settings for the crsic block
# =============================================================================

export DESIGN_NAME     = crsic
export PLATFORM        = asap7
export PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR        = $(PROJECT_DIR)/flow

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export VERILOG_FILES  ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE        = $(FLOW_DIR)/crsic_func.sdc
export CRSIC_SDC       = $(FLOW_DIR)/crsic_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Synthesis maps against the slow corner; every later stage repairs both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT           = LVT SLVT RVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL     = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# The outline was fixed at RTL freeze from the routed area at 54% and a
# height to width of 3:2 (specification, floorplan section).
export DIE_AREA                = 0 0 161.298 241.110
export CORE_AREA               = 1.08 1.08 160.218 240.030
export CORE_UTILIZATION_TARGET = 54
export CORE_ASPECT             = 1.5
export MACRO_CHANNEL           = 25.0
export MACRO_ROWS_HALO_X       = 1.0
export MACRO_ROWS_HALO_Y       = 1.0
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 10

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL once the SDC is read again on the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route.tcl
export MIN_CLK_ROUTING_LAYER  = M4

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

export SKIP_REPORT_METRICS    = 1
