# =============================================================================
# Makefile  Flow, views and sign-off of the crsic block
# =============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
export TMPDIR := /tmp

BUILD     ?= build/flow
WORK_HOME := $(CURDIR)/$(BUILD)/orfs
RESULTS   := $(WORK_HOME)/results/asap7/crsic/base
REPORTS   := $(WORK_HOME)/reports/asap7/crsic/base
STAMPS    := $(BUILD)/stamps
VIEWS     := build/views
THREADS   ?= 12

export VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add DFFHQx4, which has no scan twin. ORFS runs its goals one at a time even
# when this make runs with -j, since each goal reads the previous one's result.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

OPENROAD = openroad -no_init -no_splash -threads $(THREADS)

.PHONY: all synth floorplan gpl place cts route eco leakage eco-report final views views-bad image image-route clock-report clock-report-bad clock-tree-report-bad ci ci-flow check-placed check-placed-bad early \
        check-floorplan check-floorplan-bad checks check-xcheck check-xcheck-bad check-gating check-gating-bad \
        check-vt-mix check-vt-mix-bad check-scan-shift check-scan-shift-bad check-idle-power check-idle-power-bad \
        signoff signoff-corners power-breakdown bench bench-long bench-jitter bench-symbols bench-symbols-bad bench-guard bench-guard-bad bench-reset-edge-bad clean FORCE
all: final

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# A stage is redone when the hash of its inputs changes, whatever the dates.
INPUTS_synth     = design.json $(VERILOG_FILES) flow/config.mk flow/synth.tcl
INPUTS_floorplan = $(STAMPS)/synth.hash flow/crsic_func.sdc flow/floorplan.tcl flow/pins.tcl flow/macros.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl
INPUTS_gpl       = $(STAMPS)/floorplan.hash flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl
INPUTS_place     = $(STAMPS)/gpl.hash flow/place_repair.tcl
INPUTS_cts       = $(STAMPS)/place.hash flow/clock.tcl flow/clock_repair.tcl flow/clock_balance.tcl \
                   flow/clock_sram.tcl flow/clock_report.tcl
INPUTS_route     = $(STAMPS)/cts.hash flow/route.tcl flow/scan_enable.tcl
INPUTS_eco       = $(STAMPS)/route.hash flow/eco.tcl flow/eco_extract.tcl flow/eco_swap.tcl flow/route.tcl flow/scan_enable.tcl flow/crsic_func.sdc
INPUTS_leakage  = $(STAMPS)/eco.hash flow/leakage.tcl flow/vt_table.py flow/eco_swap.tcl flow/crsic_func.sdc
INPUTS_final     = $(STAMPS)/leakage.hash flow/final.tcl

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) | cut -d ' ' -f 1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/gpl.hash:       $(STAMPS)/floorplan.hash
$(STAMPS)/place.hash:     $(STAMPS)/gpl.hash
$(STAMPS)/cts.hash:       $(STAMPS)/place.hash
$(STAMPS)/route.hash:     $(STAMPS)/cts.hash
$(STAMPS)/eco.hash:       $(STAMPS)/route.hash
$(STAMPS)/leakage.hash:  $(STAMPS)/eco.hash
$(STAMPS)/final.hash:     $(STAMPS)/leakage.hash

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
gpl:       $(STAMPS)/gpl.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
eco:       $(STAMPS)/eco.done
leakage:   $(STAMPS)/leakage.done
final:     $(STAMPS)/final.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys
	@grep -E "^ +[0-9]+ +[0-9.E+-]* *cells$$|DFFHQN|SDFH|ICGx" $(REPORTS)/synth_stat.txt
	@grep -i "converted" $(REPORTS)/synth_clockgate.txt
	touch $@

# The netlist does not depend on the SDC, so a constraint change starts
# here: the database is read again with the current file. The scan swap
# rebuilds every flop, which drops the pins that the SDC's exceptions name
# from the written copy, so the later stages read the SDC itself.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	cp flow/crsic_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp flow/crsic_func.sdc $(RESULTS)/2_floorplan.sdc
	touch $@

$(STAMPS)/gpl.done: $(STAMPS)/gpl.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/gpl.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The tree is reported at TT, SS and FF on placement estimates, and the
# flow stops when a register clock pin is slower than 50 ps at TT.
CLOCK_TREE = CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_SDC=flow/crsic_func.sdc CLOCK_SPEF=

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	@mkdir -p $(CHECK_LOGS)
	CLOCK_LIBS="$(CLOCK_LIBS_TT)" $(CLOCK_TREE) CLOCK_CORNER=TT \
	  $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_tree_tt.log
	CLOCK_LIBS="$(CLOCK_LIBS_SS)" $(CLOCK_TREE) CLOCK_CORNER=SS \
	  $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_tree_ss.log
	CLOCK_LIBS="$(CLOCK_LIBS_FF)" $(CLOCK_TREE) CLOCK_CORNER=FF \
	  $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_tree_ff.log
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-route
	touch $@

# The ECO edits the router's result and writes 5_4_eco1.odb. The nets that
# it changed get new global routes, and the detailed router draws every
# signal net again inside the global routes. A second round on that block's
# own extraction chooses Vt swaps alone, eco_swap.tcl makes them by odb,
# which moves no wire, and writes 5_4_eco2.odb. Extraction runs
# in sessions of its own, since it rewrites every wire and drops the
# router's patches, which broke the deck when an ECO database was written
# after it.
ECO_LIBS   = $(foreach group,AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib, \
               $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ECO_FILL   = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
               $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

ECO_ENV    = ECO_LIBS_TYPICAL="$(call ECO_LIBS,TT)" ECO_LIBS_SLOW="$(call ECO_LIBS,SS)" ECO_LIBS_FAST="$(call ECO_LIBS,FF)" \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FILL_CELLS="$(ECO_FILL)" \
  CRSIC_SDC=$(CURDIR)/flow/crsic_func.sdc
ECO_LOGS   = $(WORK_HOME)/logs/asap7/crsic/base

# The routed block's figures with its extracted parasitics, and no edit
eco-report: $(STAMPS)/route.done
	$(ECO_ENV) ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_SPEF=$(RESULTS)/5_4_eco0.spef \
	  $(OPENROAD) -exit flow/eco_extract.tcl > $(ECO_LOGS)/5_4_eco0_rcx.log 2>&1
	$(ECO_ENV) ECO_ROUND=report ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_SPEF=$(RESULTS)/5_4_eco0.spef \
	  $(OPENROAD) -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco_report.log

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(ECO_ENV) ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_SPEF=$(RESULTS)/5_4_eco0.spef \
	  $(OPENROAD) -exit flow/eco_extract.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco0_rcx.log
	$(ECO_ENV) ECO_ROUND=1 ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_SPEF=$(RESULTS)/5_4_eco0.spef ECO_OUT=$(RESULTS)/5_4_eco1.odb \
	  $(OPENROAD) -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco1.log
	$(ECO_ENV) ECO_IN=$(RESULTS)/5_4_eco1.odb ECO_SPEF=$(RESULTS)/5_4_eco1.spef \
	  $(OPENROAD) -exit flow/eco_extract.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco1_rcx.log
	$(ECO_ENV) ECO_ROUND=vt ECO_IN=$(RESULTS)/5_4_eco1.odb ECO_SPEF=$(RESULTS)/5_4_eco1.spef ECO_SWAPS=$(RESULTS)/5_4_eco2.swaps \
	  $(OPENROAD) -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco2.log
	ECO_IN=$(RESULTS)/5_4_eco1.odb ECO_SWAPS=$(RESULTS)/5_4_eco2.swaps ECO_OUT=$(RESULTS)/5_4_eco2.odb \
	  $(OPENROAD) -exit flow/eco_swap.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco2_swap.log
	touch $@

# Leakage is recovered on the ECO block by Vt swaps alone, chosen at SS for
# setup and checked at FF for hold, each corner in a session of its own on
# the ECO block's extraction, which the swaps leave valid. The result,
# 5_4_eco3.odb, is what the final stage takes as 5_route.odb.
LEAKAGE_ENV = LEAKAGE_IN=$(RESULTS)/5_4_eco2.odb LEAKAGE_SPEF=$(RESULTS)/5_4_eco1.spef \
  LEAKAGE_TABLE=$(RESULTS)/vt_table.tsv CRSIC_SDC=$(CURDIR)/flow/crsic_func.sdc
LEAKAGE_SWAPS = $(RESULTS)/5_4_eco3.swaps

$(STAMPS)/leakage.done: $(STAMPS)/leakage.hash $(STAMPS)/eco.done
	python3 flow/vt_table.py $(RESULTS)/vt_table.tsv
	$(LEAKAGE_ENV) LEAKAGE_ROUND=setup LEAKAGE_CORNER=SS LEAKAGE_LIBS="$(call ECO_LIBS,SS)" LEAKAGE_SWAPS=$(LEAKAGE_SWAPS) \
	  $(OPENROAD) -exit flow/leakage.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco3_setup.log
	$(LEAKAGE_ENV) LEAKAGE_ROUND=hold LEAKAGE_CORNER=FF LEAKAGE_LIBS="$(call ECO_LIBS,FF)" LEAKAGE_SWAPS=$(LEAKAGE_SWAPS) \
	  $(OPENROAD) -exit flow/leakage.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco3_hold.log
	ECO_IN=$(RESULTS)/5_4_eco2.odb ECO_SWAPS=$(LEAKAGE_SWAPS).kept ECO_OUT=$(RESULTS)/5_4_eco3.odb \
	  $(OPENROAD) -exit flow/eco_swap.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco3_swap.log
	$(LEAKAGE_ENV) LEAKAGE_IN=$(RESULTS)/5_4_eco3.odb LEAKAGE_ROUND=report LEAKAGE_CORNER=SS LEAKAGE_LIBS="$(call ECO_LIBS,SS)" \
	  $(OPENROAD) -exit flow/leakage.tcl > $(ECO_LOGS)/5_4_eco3_report_SS.log 2>&1 & ss=$$!; \
	$(LEAKAGE_ENV) LEAKAGE_IN=$(RESULTS)/5_4_eco3.odb LEAKAGE_ROUND=report LEAKAGE_CORNER=TT LEAKAGE_LIBS="$(call ECO_LIBS,TT)" \
	  $(OPENROAD) -exit flow/leakage.tcl > $(ECO_LOGS)/5_4_eco3_report_TT.log 2>&1 & tt=$$!; \
	$(LEAKAGE_ENV) LEAKAGE_IN=$(RESULTS)/5_4_eco3.odb LEAKAGE_ROUND=report LEAKAGE_CORNER=FF LEAKAGE_LIBS="$(call ECO_LIBS,FF)" \
	  $(OPENROAD) -exit flow/leakage.tcl > $(ECO_LOGS)/5_4_eco3_report_FF.log 2>&1 & ff=$$!; \
	status=0; for pid in $$ss $$tt $$ff; do wait $$pid || status=1; done; \
	grep -h "^leakage " $(ECO_LOGS)/5_4_eco3_report_SS.log $(ECO_LOGS)/5_4_eco3_report_TT.log $(ECO_LOGS)/5_4_eco3_report_FF.log; \
	exit $$status
	cp $(RESULTS)/5_4_eco3.odb $(RESULTS)/5_route.odb
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/leakage.done
	$(ORFS) do-finish do-gds
	touch $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Every view is made from 6_final.odb, the database that sign-off judges.
# Each timing model is written in a session of its own, from the functional
# SDC without set_driving_cell: with several corners loaded the fast model
# takes the slow clock-to-output, and write_timing_model counts the driver
# of the clock port into every arc. The hand-off SDCs keep the drivers.
VIEW_CORNERS = SS TT FF
VIEW_MODES   = func shift
VIEW_WORK    = $(VIEWS)/work
VIEW_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# because of the when condition on its clock arc, so in shift mode every
# gated register would go untimed. The views read copies without it.
VIEW_SEQ     = $(foreach vt,LVT RVT SLVT,$(VIEW_WORK)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VIEW_LIBS    = $(filter-out $(VIEW_NLDM)/asap7sc7p5t_SEQ_%,$(call ECO_LIBS,$(1))) $(call VIEW_SEQ,$(1))
VIEW_SEQ_ALL = $(foreach corner,$(VIEW_CORNERS),$(call VIEW_SEQ,$(corner)))

VIEW_FILES   = $(VIEWS)/crsic.gds $(VIEWS)/crsic.lef $(VIEWS)/crsic.v $(VIEWS)/crsic_physical.v \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/crsic_$(corner).spef $(VIEWS)/crsic_$(corner).lib \
                 $(foreach mode,$(VIEW_MODES),$(VIEWS)/crsic_$(mode)_$(corner).sdc))

# The insertion figures go from the timing-model session into the SDCs.
VIEW_INSERTION = $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/insertion_$(corner).txt)
.SECONDARY: $(VIEW_INSERTION)

VIEW_ENV     = VIEW_ODB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) \
               VIEW_COMMIT=$$(git describe --always --dirty --abbrev=12)

# $(call view_run,TOOL,SCRIPT,LOG) runs a script quietly and shows the end
# of its log when it fails.
view_run     = $(1) -exit flow/views/$(2).tcl > $(VIEW_WORK)/$(3).log 2>&1 || \
               { tail -n 20 $(VIEW_WORK)/$(3).log; exit 1; }
VIEW_STA     = sta -no_init -no_splash -threads $(THREADS)

views: $(STAMPS)/views.done

$(VIEW_WORK):
	mkdir -p $@

$(VIEW_SEQ_ALL): $(VIEW_WORK)/%: | $(VIEW_WORK)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $(VIEW_NLDM)/$* > $@

$(VIEW_WORK)/crsic_func_nodrive.sdc: flow/crsic_func.sdc | $(VIEW_WORK)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS)/crsic.gds: $(STAMPS)/final.done | $(VIEW_WORK)
	cp $(RESULTS)/6_final.gds $@

$(VIEWS)/crsic.lef: $(STAMPS)/final.done flow/views/lef.tcl | $(VIEW_WORK)
	$(VIEW_ENV) $(call view_run,$(OPENROAD),lef,lef)

$(VIEWS)/crsic.v $(VIEWS)/crsic_physical.v &: $(STAMPS)/final.done flow/views/netlist.tcl | $(VIEW_WORK)
	$(VIEW_ENV) $(call view_run,$(OPENROAD),netlist,netlist)

# The kit's extraction rules hold one RC model, so the corners share it.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/crsic_$(corner).spef) &: $(STAMPS)/final.done flow/views/spef.tcl | $(VIEW_WORK)
	$(VIEW_ENV) VIEW_CORNERS="$(VIEW_CORNERS)" RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(call view_run,$(OPENROAD),spef,spef)

$(VIEWS)/crsic_%.lib $(VIEW_WORK)/insertion_%.txt &: $(VIEWS)/crsic_%.spef $(VIEW_WORK)/crsic_func_nodrive.sdc \
    flow/views/liberty.tcl $(VIEW_SEQ_ALL)
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(call VIEW_LIBS,$*)" VIEW_SPEF=$(VIEWS)/crsic_$*.spef \
	  VIEW_SDC=$(VIEW_WORK)/crsic_func_nodrive.sdc $(call view_run,$(OPENROAD),liberty,liberty_$*)

VIEW_SDC_ENV = $(VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(call VIEW_LIBS,$*)" VIEW_SPEF=$(VIEWS)/crsic_$*.spef \
               VIEW_INSERTION=$(VIEW_WORK)/insertion_$*.txt

$(VIEWS)/crsic_func_%.sdc: $(VIEWS)/crsic_%.spef $(VIEW_WORK)/insertion_%.txt flow/crsic_func.sdc flow/views/sdc.tcl
	$(VIEW_SDC_ENV) VIEW_MODE=func VIEW_SDC=flow/crsic_func.sdc $(call view_run,$(OPENROAD),sdc,sdc_func_$*)

$(VIEWS)/crsic_shift_%.sdc: $(VIEWS)/crsic_%.spef $(VIEW_WORK)/insertion_%.txt flow/crsic_shift.sdc flow/views/sdc.tcl
	$(VIEW_SDC_ENV) VIEW_MODE=shift VIEW_SDC=flow/crsic_shift.sdc $(call view_run,$(OPENROAD),sdc,sdc_shift_$*)

# Each view is read back: the LEF and the physical netlist by openroad,
# the Liberty and every SDC by sta on the logic netlist with its SPEF.
$(VIEW_WORK)/check_%.done: $(VIEW_FILES) flow/views/check_timing.tcl
	$(VIEW_ENV) VIEW_CHECK=$* VIEW_LIBS="$(call VIEW_LIBS,$(lastword $(subst _, ,$*)))" \
	  $(call view_run,$(VIEW_STA),check_timing,check_$*)
	touch $@

$(STAMPS)/views.done: $(VIEW_FILES) flow/views/check_lef.tcl flow/views/check_liberty.tcl flow/views/manifest.py \
    $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/check_$(mode)_$(corner).done))
	$(VIEW_ENV) VIEW_LEFS="$(VIEW_LEFS)" $(call view_run,$(OPENROAD),check_lef,check_lef)
	$(VIEW_ENV) VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call VIEW_LIBS,$(corner))") \
	  $(call view_run,$(VIEW_STA),check_liberty,check_liberty)
	grep -h "^PASS" $(VIEW_WORK)/check_*.log
	python3 flow/views/manifest.py $(RESULTS)/6_final.odb $(VIEWS) $(VIEW_FILES)
	@mkdir -p $(STAMPS)
	touch $@

# Each check must fail on a view that is wrong in the way it guards against:
# an abstract that blocks M8, a timing model written with the clock port's
# driver, a fast model that is not faster, and an SDC that names a missing
# pin and moves a port delay. The other views are linked from the good set.
VIEW_BAD = $(VIEW_WORK)/bad

.PHONY: views-bad
views-bad: $(STAMPS)/views.done
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)
	ln -s $(abspath $(VIEWS))/crsic* $(abspath $(VIEW_WORK))/ports_* $(VIEW_BAD)/
	rm $(VIEW_BAD)/crsic.lef $(VIEW_BAD)/crsic_SS.lib $(VIEW_BAD)/crsic_FF.lib $(VIEW_BAD)/crsic_func_SS.sdc
	sed '/^  OBS$$/a\    LAYER M8 ;\n     RECT  0 0 10 10 ;' $(VIEWS)/crsic.lef > $(VIEW_BAD)/crsic.lef
	$(VIEW_ENV) VIEW_DIR=$(VIEW_BAD) VIEW_WORK=$(VIEW_BAD) VIEW_CORNER=SS VIEW_LIBS="$(call VIEW_LIBS,SS)" \
	  VIEW_SPEF=$(VIEWS)/crsic_SS.spef VIEW_SDC=flow/crsic_func.sdc $(call view_run,$(OPENROAD),liberty,bad/liberty_SS)
	sed "s/crsic_TT/crsic_FF/" $(VIEWS)/crsic_TT.lib > $(VIEW_BAD)/crsic_FF.lib
	cp $(VIEWS)/crsic_func_SS.sdc $(VIEW_BAD)/crsic_func_SS.sdc
	echo 'set_input_delay -clock clk -max 900 [get_ports s_axis_tvalid]' >> $(VIEW_BAD)/crsic_func_SS.sdc
	echo 'set_false_path -hold -to [get_pins u_config_cdc.u_missing_sync.stage1*/D]' >> $(VIEW_BAD)/crsic_func_SS.sdc
	! $(VIEW_ENV) VIEW_DIR=$(VIEW_BAD) VIEW_LEFS="$(VIEW_LEFS)" $(OPENROAD) -exit flow/views/check_lef.tcl \
	  > $(VIEW_BAD)/check_lef.log 2>&1
	grep "^FAIL  obstructions on M1 M2 M3 M4 M5 M6 M7 M8" $(VIEW_BAD)/check_lef.log
	! $(VIEW_ENV) VIEW_DIR=$(VIEW_BAD) VIEW_WORK=$(VIEW_BAD) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call VIEW_LIBS,$(corner))") \
	  $(VIEW_STA) -exit flow/views/check_liberty.tcl > $(VIEW_BAD)/check_liberty.log 2>&1
	grep "^FAIL  SS clk earliest" $(VIEW_BAD)/check_liberty.log
	grep -m 1 "^FAIL  .*FF .* ps, not below TT" $(VIEW_BAD)/check_liberty.log
	! $(VIEW_ENV) VIEW_DIR=$(VIEW_BAD) VIEW_WORK=$(VIEW_BAD) VIEW_CHECK=func_SS VIEW_LIBS="$(call VIEW_LIBS,SS)" \
	  $(VIEW_STA) -exit flow/views/check_timing.tcl > $(VIEW_BAD)/check_timing.log 2>&1
	grep "^FAIL  crsic_func_SS.sdc: Warning" $(VIEW_BAD)/check_timing.log
	grep "^FAIL  s_axis_tvalid max slack" $(VIEW_BAD)/check_timing.log

# The port arcs of the timing models against the block shares of the
# functional SDC, at each corner
.PHONY: views-arcs views-arcs-bad
views-arcs: $(STAMPS)/views.done
	python3 flow/views/liberty_arcs.py --sdc flow/crsic_func.sdc --views $(VIEWS) --insertion $(VIEW_WORK) \
	  2>&1 | tee $(VIEW_WORK)/liberty_arcs.log

# A hand-written SS model whose s_axis_tvalid setup is over its limit
views-arcs-bad: | $(VIEW_WORK)
	! python3 flow/views/liberty_arcs.py --sdc tests/cases/liberty_arcs/budgets.sdc \
	  --views tests/cases/liberty_arcs --insertion tests/cases/liberty_arcs --corners SS \
	  > $(VIEW_WORK)/liberty_arcs_bad.log 2>&1
	grep "^liberty_arcs: FAIL SS setup at an input 180.0 ps at s_axis_tvalid" $(VIEW_WORK)/liberty_arcs_bad.log

image: $(STAMPS)/place.done
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/crsic_place.png IMAGE_PIXELS=1200 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/image.tcl

image-route: $(STAMPS)/final.done
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/crsic_route.png IMAGE_PIXELS=320 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/image.tcl

# -----------------------------------------------------------------------------
# Clock tree report
# -----------------------------------------------------------------------------

# Insertion delay and skew per branch, at SS and FF, on the routed database
# with its extracted parasitics. The bad companion reads the placed
# database, which has no tree, and the report must refuse it.
CLOCK_LIBS_SS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_*.lib*)) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
CLOCK_LIBS_FF = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_*.lib*)) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
CLOCK_LIBS_TT = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_*.lib*)) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

clock-report: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	CLOCK_LIBS="$(CLOCK_LIBS_SS)" CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SDC=flow/crsic_func.sdc \
	  CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_CORNER=SS \
	  $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_report_ss.log
	CLOCK_LIBS="$(CLOCK_LIBS_FF)" CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SDC=flow/crsic_func.sdc \
	  CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_CORNER=FF \
	  $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_report_ff.log

# The slew limit lowered to 5 ps must fail the tree report.
clock-tree-report-bad: $(STAMPS)/cts.done
	@mkdir -p $(CHECK_LOGS)
	! CLOCK_LIBS="$(CLOCK_LIBS_TT)" $(CLOCK_TREE) CLOCK_CORNER=TT CLOCK_SLEW_LIMIT_PS=5 \
	  $(OPENROAD) -exit flow/clock_report.tcl > $(CHECK_LOGS)/clock_tree_bad.log 2>&1
	grep "^FAIL  register clock pin slew" $(CHECK_LOGS)/clock_tree_bad.log

clock-report-bad: $(STAMPS)/place.done
	@mkdir -p $(CHECK_LOGS)
	! CLOCK_LIBS="$(CLOCK_LIBS_SS)" CLOCK_ODB=$(RESULTS)/3_place.odb CLOCK_SDC=flow/crsic_func.sdc \
	  CLOCK_SPEF= CLOCK_CORNER=SS $(OPENROAD) -exit flow/clock_report.tcl > $(CHECK_LOGS)/clock_report_bad.log 2>&1
	grep "^FAIL  no tree buffer" $(CHECK_LOGS)/clock_report_bad.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

CHECK_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_*.lib*)) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

check-placed: $(STAMPS)/gpl.done
	CHECK_LIBS="$(CHECK_LIBS)" CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=flow/crsic_func.sdc \
	  $(OPENROAD) -exit flow/check_flow.tcl 2>&1 | tee $(BUILD)/check_flow.log

# The bad SDC names a synchroniser that does not exist, and the check must
# fail on it.
check-placed-bad: $(STAMPS)/gpl.done
	! CHECK_LIBS="$(CHECK_LIBS)" CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=tests/cases/crsic_unmatched.sdc \
	  $(OPENROAD) -exit flow/check_flow.tcl > $(BUILD)/check_flow_bad.log 2>&1
	grep "^FAIL" $(BUILD)/check_flow_bad.log

check-floorplan: $(STAMPS)/gpl.done
	$(OPENROAD) -python -exit flow/check_floorplan.py -- $(RESULTS)/3_3_place_gp.odb flow/config.mk

# The bad settings move the top layer, the channel, the aspect and the
# utilisation target, and the check must fail on each.
check-floorplan-bad: $(STAMPS)/gpl.done
	! $(OPENROAD) -python -exit flow/check_floorplan.py -- $(RESULTS)/3_3_place_gp.odb \
	  tests/cases/floorplan_bad.mk

early: $(STAMPS)/gpl.done
	signoff run signoff/crsic.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

ci-flow: check-placed check-placed-bad early check-floorplan check-floorplan-bad

bench:
	signoff run signoff/crsic.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

ci: bench ci-flow

# -----------------------------------------------------------------------------
# Bench runs outside sign-off
# -----------------------------------------------------------------------------

# Too long or too slow to build for CI (run record *Verification runs outside
# sign-off*). Each bad companion passes only on the verdict of the bench or
# its monitor on a patched copy of the RTL, never on a crash. Run them
# without -j, since each build already uses two jobs.
BENCH_DIR ?= $(CURDIR)/build/bench
BENCH_RUN  = BENCH_BUILD=$(BENCH_DIR) tb/run_bench.sh
CDC_SEEDS  = 1 2 3 4 5 6 7 8 9 10 11 12

bench-long: bench-jitter bench-symbols bench-symbols-bad bench-guard bench-guard-bad bench-reset-edge-bad

bench-jitter:
	$(BENCH_RUN) --jitter --seeds "$(CDC_SEEDS)" registers core_reset apb_reset apply_race framing workload reset_edge

bench-symbols:
	$(BENCH_RUN) --optimise --timeout 900 --plusargs "+watchdog_us=20000" symbols_wrap

bench-symbols-bad:
	$(BENCH_RUN) --patch tests/cases/apb_prdata13_stuck.patch --expect-fail --timeout 600 \
	  --plusargs "+symbols=8200 +watchdog_us=20000" symbols_wrap

bench-guard:
	$(BENCH_RUN) --guard --design

bench-guard-bad:
	$(BENCH_RUN) --guard --patch tests/cases/sequencer_early_backward.patch --expect-fail registers

bench-reset-edge-bad:
	$(BENCH_RUN) --patch tests/cases/reset_ports_with_logic.patch --expect-fail reset_edge

# -----------------------------------------------------------------------------
# Project checks on the final netlist and database
# -----------------------------------------------------------------------------

FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_ODB     = $(RESULTS)/6_final.odb
CHECK_LOGS    = $(BUILD)/checks

checks: clock-report clock-report-bad clock-tree-report-bad check-xcheck check-xcheck-bad check-gating check-gating-bad check-vt-mix check-vt-mix-bad \
        check-scan-shift check-scan-shift-bad check-idle-power check-idle-power-bad views-arcs views-arcs-bad

check-xcheck:
	@mkdir -p $(CHECK_LOGS)
	XCHECK_BUILD=$(CURDIR)/$(CHECK_LOGS)/xcheck checks/xcheck/run.sh 2>&1 | tee $(CHECK_LOGS)/xcheck.log

check-xcheck-bad:
	@mkdir -p $(CHECK_LOGS)
	XCHECK_BUILD=$(CURDIR)/$(CHECK_LOGS)/xcheck checks/xcheck/run.sh --bad 2>&1 | tee $(CHECK_LOGS)/xcheck_bad.log

check-gating: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	python3 checks/gating.py $(FINAL_NETLIST) 2>&1 | tee $(CHECK_LOGS)/gating.log

# A bad companion passes only on the check's own verdict, never on a crash.
check-gating-bad:
	@mkdir -p $(CHECK_LOGS)
	! python3 checks/gating.py tests/cases/checks_gating_bad.v > $(CHECK_LOGS)/gating_bad.log 2>&1
	grep "^gating: FAIL share" $(CHECK_LOGS)/gating_bad.log

check-vt-mix: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	python3 checks/vt_mix.py $(FINAL_NETLIST) 2>&1 | tee $(CHECK_LOGS)/vt_mix.log

check-vt-mix-bad:
	@mkdir -p $(CHECK_LOGS)
	! python3 checks/vt_mix.py tests/cases/checks_vt_mix_bad.v > $(CHECK_LOGS)/vt_mix_bad.log 2>&1
	grep "^vt_mix: FAIL share" $(CHECK_LOGS)/vt_mix_bad.log

check-scan-shift: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	python3 checks/scan_shift/scan_shift.py $(FINAL_ODB) 2>&1 | tee $(CHECK_LOGS)/scan_shift.log

check-scan-shift-bad: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	python3 checks/scan_shift/scan_shift.py --bad $(FINAL_ODB) 2>&1 | tee $(CHECK_LOGS)/scan_shift_bad.log

# The ratio is judged at SS, TT and FF on one simulation's activity, with
# the SRAM on its only (typical) view.
check-idle-power: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	python3 checks/idle_power/idle_power.py $(FINAL_NETLIST) --corner TT SS FF --spef $(RESULTS)/6_final.spef \
	  2>&1 | tee $(CHECK_LOGS)/idle_power.log

# Power of every cell by class, Vt flavour and unit, on the windows of the
# last idle-power check of the same netlist
power-breakdown: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	python3 checks/idle_power/breakdown.py $(FINAL_NETLIST) --spef $(RESULTS)/6_final.spef \
	  --table $(CHECK_LOGS)/power_breakdown.tsv 2>&1 | tee $(CHECK_LOGS)/power_breakdown.log

# The swapped windows measure the idle stretch as full load, and the check
# must fail on its own ratio, never on a crash.
check-idle-power-bad: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	! python3 checks/idle_power/idle_power.py $(FINAL_NETLIST) --swap-windows > $(CHECK_LOGS)/idle_power_bad.log 2>&1
	grep "^idle_power: FAIL ratio" $(CHECK_LOGS)/idle_power_bad.log

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The project checks run after the sign-off command whatever its verdict,
# and the target fails if either does. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: $(STAMPS)/final.done $(STAMPS)/views.done
	status=0; \
	signoff run signoff/crsic.toml --out build/signoff/crsic $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks power-breakdown signoff-corners || status=1; \
	exit $$status

# Sign-off's own power and IR drop at SS and FF, each in a run of its own
signoff-corners: $(STAMPS)/final.done
	signoff run signoff/crsic_ss.toml --only power,ir --out build/signoff/crsic_ss > build/signoff_ss.log 2>&1 & ss=$$!; \
	signoff run signoff/crsic_ff.toml --only power,ir --out build/signoff/crsic_ff > build/signoff_ff.log 2>&1 & ff=$$!; \
	status=0; for pid in $$ss $$ff; do wait $$pid || status=1; done; \
	tail -n 4 build/signoff_ss.log build/signoff_ff.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/orfs $(STAMPS)

FORCE:
