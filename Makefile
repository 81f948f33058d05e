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

.PHONY: all synth floorplan gpl place cts route eco final views image image-route clock-report clock-report-bad ci ci-flow check-placed check-placed-bad early \
        check-floorplan check-floorplan-bad checks check-xcheck check-xcheck-bad check-gating check-gating-bad \
        check-vt-mix check-vt-mix-bad check-scan-shift check-scan-shift-bad check-idle-power check-idle-power-bad \
        signoff bench clean FORCE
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
INPUTS_cts       = $(STAMPS)/place.hash flow/clock.tcl flow/clock_repair.tcl flow/clock_balance.tcl
INPUTS_route     = $(STAMPS)/cts.hash flow/route.tcl
INPUTS_eco       = $(STAMPS)/route.hash flow/eco.tcl flow/crsic_func.sdc
INPUTS_final     = $(STAMPS)/route.hash flow/final.tcl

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
$(STAMPS)/final.hash:     $(STAMPS)/route.hash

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

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-route
	touch $@

# The ECO reads the router's result and writes 5_4_eco2.odb beside it. The
# final stage does not take it: its second route broke the deck's spacing
# and minimum-area rules in thousands of places although the router counted
# no violation.
ECO_LIBS   = $(foreach group,AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib, \
               $(foreach vt,LVT RVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ECO_FILL   = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
               $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

ECO_ENV    = ECO_SPEF=$(RESULTS)/5_4_eco.spef \
  ECO_LIBS_TYPICAL="$(call ECO_LIBS,TT)" ECO_LIBS_SLOW="$(call ECO_LIBS,SS)" ECO_LIBS_FAST="$(call ECO_LIBS,FF)" \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FILL_CELLS="$(ECO_FILL)" \
  CRSIC_SDC=$(CURDIR)/flow/crsic_func.sdc

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(ECO_ENV) ECO_ROUND=1 ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(RESULTS)/5_4_eco1.odb \
	  $(OPENROAD) -exit flow/eco.tcl 2>&1 | tee $(WORK_HOME)/logs/asap7/crsic/base/5_4_eco1.log
	$(ECO_ENV) ECO_ROUND=2 ECO_IN=$(RESULTS)/5_4_eco1.odb ECO_OUT=$(RESULTS)/5_4_eco2.odb \
	  $(OPENROAD) -exit flow/eco.tcl 2>&1 | tee $(WORK_HOME)/logs/asap7/crsic/base/5_4_eco2.log
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/route.done
	$(ORFS) do-finish do-gds
	touch $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# One session a corner: with both loaded, the fast model takes the slow
# clock-to-output. The timing models are written from the final SDC without
# its set_driving_cell lines, since write_timing_model counts the driver of
# the clock port into every arc; the integrator's SDC gives the drivers.
views: $(STAMPS)/views.done

$(STAMPS)/views.done: $(STAMPS)/final.done
	grep -v '^ *set_driving_cell' $(RESULTS)/6_final.sdc > $(RESULTS)/6_views.sdc
	! grep -q set_driving_cell $(RESULTS)/6_views.sdc
	ln -sf 6_final.odb  $(RESULTS)/6_views.odb
	ln -sf 6_final.spef $(RESULTS)/6_views.spef
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds   $(VIEWS)/crsic.gds
	cp $(RESULTS)/crsic.lef     $(VIEWS)/crsic.lef
	cp $(RESULTS)/crsic_slow.lib $(RESULTS)/crsic_fast.lib $(VIEWS)/
	cp $(RESULTS)/6_final.v     $(VIEWS)/crsic.v
	cp $(RESULTS)/6_final.spef  $(VIEWS)/crsic.spef
	cp flow/crsic_func.sdc flow/crsic_shift.sdc $(VIEWS)/
	touch $@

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

clock-report: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	CLOCK_LIBS="$(CLOCK_LIBS_SS)" CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SDC=flow/crsic_func.sdc \
	  CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_CORNER=SS \
	  $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_report_ss.log
	CLOCK_LIBS="$(CLOCK_LIBS_FF)" CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SDC=flow/crsic_func.sdc \
	  CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_CORNER=FF \
	  $(OPENROAD) -exit flow/clock_report.tcl 2>&1 | tee $(CHECK_LOGS)/clock_report_ff.log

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
# Project checks on the final netlist and database
# -----------------------------------------------------------------------------

FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_ODB     = $(RESULTS)/6_final.odb
CHECK_LOGS    = $(BUILD)/checks

checks: clock-report clock-report-bad check-xcheck check-xcheck-bad check-gating check-gating-bad check-vt-mix check-vt-mix-bad \
        check-scan-shift check-scan-shift-bad check-idle-power check-idle-power-bad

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

check-idle-power: $(STAMPS)/final.done
	@mkdir -p $(CHECK_LOGS)
	python3 checks/idle_power/idle_power.py $(FINAL_NETLIST) --spef $(RESULTS)/6_final.spef 2>&1 | tee $(CHECK_LOGS)/idle_power.log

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
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/orfs $(STAMPS)

FORCE:
