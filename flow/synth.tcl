# =============================================================================
# synth.tcl  Yosys synthesis with clock gate insertion
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete {t:$print}
opt -purge

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# clockgate skips a register whose synchronous reset overrides its enable
# ($_SDFFE_), so such registers would stay ungated. Recast them as enable over
# reset with the enable widened to (enable | reset): the gate is then open
# while the reset is asserted and the register still clears.
dfflegalize -cell {$_SDFFCE_???P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01 \
  -cell {$_SDFF_???_} 01 {t:$_SDFFE_*}
opt_merge
opt_clean

tee -o $::env(REPORTS_DIR)/synth_clockgate.txt \
  clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

splitnets
yosys rename -wire {t:*DFF*}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
