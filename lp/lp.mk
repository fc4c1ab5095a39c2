# The low-power derivative: the compact derivative's function (revision C,
# the 1 GHz grade's RTL with revc/rtl.patch) with a clock gate in front of
# each macro clock pin (lp/rtl.patch), at 850 MHz in the compact outline and
# pins, laid out with the compact derivative's stages.
LP := kladno_ces_lp
LP_DIR := build/lp
LP_CONFIG := signoff/kladno_ces_lp.toml
LP_SDC_FUNC := constraints/kladno_ces_func.sdc
LP_SDC_SHIFT := constraints/kladno_ces_shift.sdc
LP_FLOW_CONFIG := lp/flow/config.mk
LP_PATCHES := $(REVC_PATCHES) lp/rtl.patch

# The sources are revision C's, in a copy of their own, with the macro clock
# gates patched in, so that the derivative's planted faults patch its own
# copy.
LP_DESIGN := $(LP_DIR)/design.json
LP_PYTHON ?= python3
lp_design = $(shell $(LP_PYTHON) -c 'import json; design = json.load(open("$(LP_DESIGN)")); print(*$(1))')
LP_RTL_FILES = $(call lp_design,design["files"])

.PHONY: lp-source lp-synth

lp-source: $(LP_DESIGN)

$(LP_DESIGN): lp/design.json eco/source.py $(LP_PATCHES) revc/plusargs.txt $(shell find tb rtl grade_1ghz/rtl -type f)
	$(LP_PYTHON) eco/source.py --design lp/design.json --out $(LP_DIR) --copy grade_1ghz rtl tb \
	  $(addprefix --patch ,$(LP_PATCHES))
	$(LP_PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] += [line.strip() for line in open("revc/plusargs.txt") if line.strip() and not line.startswith("#")]; \
	  json.dump(design, open(path, "w"), indent=2)' $@

# synthesis with the frozen script at the released 850 MHz constraints
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v

lp-synth: $(LP_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(LP_SYNTH_DIR))
$(LP_SYNTH_NETLIST): $(LP_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)" \
	  SDC_FUNC=$(LP_SDC_FUNC)
endif

# The stock flow in build/lp/flow with the derivative's settings, which
# start from the compact derivative's and name the hooks that differ.
LP_FLOW_BUILD := $(LP_DIR)/flow
LP_WORK := $(abspath $(LP_FLOW_BUILD))
LP_RESULTS := $(LP_WORK)/results/asap7/$(TOP)/base
LP_REPORTS := $(LP_WORK)/reports/asap7/$(TOP)/base
LP_LOGS := $(LP_WORK)/logs/asap7/$(TOP)/base
LP_THREADS ?= $(FLOW_THREADS)
LP_PNR_SCRIPT = $(PNR_EXE) -no_init -threads $(LP_THREADS) -exit
LP_ORFS = cd $(LP_FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LP_FLOW_CONFIG)) \
  WORK_HOME=$(LP_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(LP_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LP_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(LP_SDC_FUNC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(LP_RESULTS)/1_2_yosys.v \
  -o $(LP_RESULTS)/1_2_yosys.sdc

define lp_write_def
	test $(LP_FLOW_BUILD)/$(1).def -nt $(LP_RESULTS)/$(1).odb || \
	  STAGE_ODB=$(LP_RESULTS)/$(1).odb STAGE_DEF=$(LP_WORK)/$(1).def \
	  $(LP_PNR_SCRIPT) flow/write_def.tcl > $(LP_LOGS)/$(1)_def.log
endef

.PHONY: lp-floorplan lp-place lp-cts lp-grt lp-route lp-final lp-eco lp-layout

$(LP_RESULTS)/1_2_yosys.v: $(LP_SYNTH_NETLIST)
	mkdir -p $(LP_RESULTS) $(LP_LOGS) $(LP_REPORTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(LP_RESULTS)/1_synth.odb; }

$(LP_RESULTS)/1_2_yosys.sdc: $(LP_SDC_FUNC)
	mkdir -p $(LP_RESULTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(LP_RESULTS)/1_synth.odb; }

lp-floorplan: flow-check-tools $(LP_RESULTS)/1_2_yosys.v $(LP_RESULTS)/1_2_yosys.sdc
	$(LP_ORFS) floorplan
	$(call lp_write_def,2_floorplan)

lp-place: lp-floorplan
	$(LP_ORFS) place
	$(call lp_write_def,3_place)

lp-cts: lp-place
	$(LP_ORFS) $(FLOW_CORNERS) cts
	$(call lp_write_def,4_cts)

lp-grt: lp-cts
	$(LP_ORFS) $(FLOW_CORNERS) grt
	$(call lp_write_def,5_1_grt)

lp-route: lp-grt
	$(LP_ORFS) $(FLOW_CORNERS) route
	$(call lp_write_def,5_route)

lp-final: lp-route
	$(LP_ORFS) $(FLOW_CORNERS) finish
	cp $(LP_RESULTS)/6_final.def $(LP_FLOW_BUILD)/6_final.def

# the scripted ECO round on the routed database and the grade's delay cells
# for the hold ends that it leaves, then the final files again
lp-eco: lp-final
	test $(LP_RESULTS)/6_eco.done -nt $(LP_RESULTS)/5_route.odb || { \
	  ( $(LP_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco ) && \
	  ( $(LP_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath grade_1ghz/flow/hold_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_hold_eco ) && \
	  ( $(LP_ORFS) $(FLOW_CORNERS) finish ) && \
	  cp $(LP_RESULTS)/6_final.def $(LP_FLOW_BUILD)/6_final.def && \
	  touch $(LP_RESULTS)/6_eco.done; }

lp-layout: lp-source lp-synth lp-eco

# the floorplan check on the placed design, with the compact plan's macro
# rules, and the derivative's settings read over the compact derivative's,
# the grade's and release 1.0's
LP_PLACE_CONFIGS := flow/config.mk grade_1ghz/flow/config.mk $(COMPACT_FLOW_CONFIG) $(LP_FLOW_CONFIG)

.PHONY: lp-place-check lp-place-check-bad

lp-place-check: lp-place
	$(FLOW_PYTHON) scripts/place_check.py --def $(LP_FLOW_BUILD)/3_place.def --plan compact \
	  $(addprefix --config ,$(LP_PLACE_CONFIGS))

# its bad case: the placed design with u_tlb_ram[1] moved flush west as MY,
# as release 1.0 stacks it; the check must fail on the macro regions
LP_PLACE_BAD := $(LP_DIR)/place_check_bad

lp-place-check-bad: lp-place
	mkdir -p $(LP_PLACE_BAD)
	sed -E 's/^( *- u_tlb\.gen_ram\\\[1\\\]\.u_tlb_ram\.u_macro fakeram_256x128 \+ (FIRM|FIXED|PLACED) \( )[0-9]+ ([0-9]+ \) )N /\12052 \3FN /' \
	  $(LP_FLOW_BUILD)/3_place.def > $(LP_PLACE_BAD)/placed.def
	! cmp -s $(LP_FLOW_BUILD)/3_place.def $(LP_PLACE_BAD)/placed.def
	! $(FLOW_PYTHON) scripts/place_check.py --def $(LP_PLACE_BAD)/placed.def --plan compact \
	  $(addprefix --config ,$(LP_PLACE_CONFIGS)) > $(LP_PLACE_BAD)/check.log
	grep '^FAIL  macro regions .*TLB 1' $(LP_PLACE_BAD)/check.log

# the whole sign-off of the derivative; its [frozen] start is the compact
# derivative's final layout, for its die, core and pins
.PHONY: lp-signoff lp-check-design lp-own-checks lp-ci-function lp-ci-early \
  lp-figures lp-classes

lp-signoff: lp-layout compact-layout
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

lp-check-design: lp-source
	signoff run $(LP_CONFIG) --only lock,design

# The project's own checks on the derivative: the scan flush through every
# chain of the final netlist, and the four-state reset check of its RTL and
# its synthesized netlist with the read-denied page.
lp-own-checks: lp-layout
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(LP_RESULTS)/6_final.v \
	  SCAN_REPORT=$(LP_REPORTS)/scan_chains.txt CHECKS_BUILD=$(LP_DIR)/checks
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(LP_SYNTH_NETLIST) \
	  RTL_FILES="$(LP_RTL_FILES)" CHECKS_BUILD=$(LP_DIR)/checks

# continuous integration of the derivative: the flow through placement with
# the floorplan check and its bad case, and sign-off's early check on the
# placed design
lp-ci-early: lp-source lp-place
	signoff run $(LP_CONFIG) --early $(LP_FLOW_BUILD)/3_place.def -j $(THREADS) \
	  --out build/signoff/ci_lp_early | tee $(LP_DIR)/ci_early.log
	grep -q '^SIGNOFF PARTIAL' $(LP_DIR)/ci_early.log

# setup endpoints by class of path at SS on a saved stage:
# make lp-classes CLASSES_STAGE=3_place CLASSES_PARASITICS=placement
lp-classes:
	REPORT_CORNER=SS REPORT_LIBS="$(call flow_corner_libs,SS)" REPORT_ODB=$(LP_RESULTS)/$(CLASSES_STAGE).odb \
	  REPORT_SDC=$(abspath $(LP_SDC_FUNC)) REPORT_PARASITICS=$(CLASSES_PARASITICS) REPORT_TREE_BUILT=$(CLASSES_TREE_BUILT) \
	  REPORT_SLACK_LIMIT=$(CLASSES_LIMIT) REPORT_FILE=$(LP_REPORTS)/classes_$(CLASSES_STAGE).txt \
	  PLATFORM_DIR=$(ASAP7_DIR) FLOW_DIR=$(abspath flow) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(LP_PNR_SCRIPT) grade_1ghz/flow/path_classes.tcl > $(LP_LOGS)/classes_$(CLASSES_STAGE).log
	head -n 30 $(LP_REPORTS)/classes_$(CLASSES_STAGE).txt

# final-netlist figures of the derivative, spare cells apart
lp-figures:
	$(FLOW_PYTHON) scripts/floorplan_figures.py --def $(LP_FLOW_BUILD)/6_final.def --config flow/config.mk

# hand-off views of the derivative in build/views/lp, written and
# checked by the same rules as the others; make views and make views-check
# take them in too
LP_VIEWS_DIR := build/views/lp
LP_VIEWS = VIEWS_LAYOUT=lp-layout VIEWS_RESULTS=$(LP_RESULTS) VIEWS_DIR=$(LP_VIEWS_DIR) \
  FLOW_SDC=$(LP_SDC_FUNC) VIEWS_SIGNOFF_REPORT=build/signoff/$(LP)/report.json GRADE_VIEWS_NESTED=1

.PHONY: lp-views lp-views-check

lp-views:
	$(MAKE) --no-print-directory views $(LP_VIEWS)

lp-views-check:
	$(MAKE) --no-print-directory views-check $(LP_VIEWS)

ifndef GRADE_VIEWS_NESTED
views: lp-views
views-check: lp-views-check
endif

# the derivative's routed block and its placed cells by unit, for the README
runs/kladno_ces_lp.png: $(LP_FLOW_BUILD)/6_final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(LP_WORK)/6_final.def \
	  FLOW_PICTURE_PNG=$(abspath $@) FLOW_PICTURE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION) \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(LP_THREADS) flow/final_picture.tcl > $(LP_LOGS)/final_picture.log
	ls -l $@

# the 16 macro clock gates framed in red
LP_GATE_MARK := ^u_(dq|tlb|cpl)\.gen_\w+\[[0-9]\]\.u_\w+_ram\.u_(clock|read|write)_gate\.

runs/kladno_ces_lp_units.png: $(LP_FLOW_BUILD)/6_final.def scripts/unit_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $< --config flow/config.mk --png $@ --width $(FLOW_UNITS_WIDTH) \
	  --mark '$(LP_GATE_MARK)' --mark-label 'macro clock gates'
	ls -l $@

# a trial's placed cells by unit for its run record: make lp-trial-picture TRIAL=t1
LP_TRIAL_STAGE ?= 3_place

.PHONY: lp-trial-picture

lp-trial-picture:
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $(LP_FLOW_BUILD)/$(LP_TRIAL_STAGE).def \
	  --config flow/config.mk --png runs/lp-$(TRIAL).png --width $(FLOW_UNITS_WIDTH) \
	  --mark '$(LP_GATE_MARK)' --mark-label 'macro clock gates'
	ls -l runs/lp-$(TRIAL).png

# the macro clock gates on a saved stage: each macro clock pin behind a gate
# of its own, and each gate's distance from its pin
# (make lp-gate-report LP_TRIAL_STAGE=3_place)
.PHONY: lp-gate-report lp-clock-report

lp-gate-report:
	PYTHONPATH=scripts $(FLOW_PYTHON) lp/gate_report.py --def $(LP_FLOW_BUILD)/$(LP_TRIAL_STAGE).def \
	  --config flow/config.mk | tee $(LP_REPORTS)/gate_report_$(LP_TRIAL_STAGE).txt

# clock arrivals at the registers, gates and macros at SS, TT and FF on a
# saved stage (make lp-clock-report REPORT_STAGE=4_cts REPORT_PARASITICS=placement)
lp-clock-report:
	$(MAKE) --no-print-directory clock-report FLOW_RESULTS=$(LP_RESULTS) FLOW_REPORTS=$(LP_REPORTS) \
	  FLOW_SDC=$(LP_SDC_FUNC)

# the two gate checks' bad cases on the placed design: a queue macro's gate
# output taken off its clock pin must fail the gate report, and instance 0's
# cursor gate renamed out of its unit must fail the per-instance gate count,
# which the queue macro's own gate (no register behind it) must not satisfy
LP_GATES_BAD := $(LP_DIR)/gates_bad

.PHONY: lp-gates-bad

lp-gates-bad: lp-place
	mkdir -p $(LP_GATES_BAD)
	sed -E 's/ \( u_dq\.gen_queue\\\[0\\\]\.u_dq_ram\.u_clock_gate\.u_icg GCLK \)//' \
	  $(LP_FLOW_BUILD)/3_place.def > $(LP_GATES_BAD)/ungated.def
	! cmp -s $(LP_FLOW_BUILD)/3_place.def $(LP_GATES_BAD)/ungated.def
	! PYTHONPATH=scripts $(FLOW_PYTHON) lp/gate_report.py --def $(LP_GATES_BAD)/ungated.def \
	  --config flow/config.mk > $(LP_GATES_BAD)/gate_report.log
	grep -x 'FAIL  u_dq.gen_queue\\\[0\\\].u_dq_ram.u_macro/clk is not driven by a clock gate' $(LP_GATES_BAD)/gate_report.log
	test $$(grep -c '^FAIL' $(LP_GATES_BAD)/gate_report.log) -eq 1
	sed -E 's/u_dq\.gen_queue\\\[0\\\]\.u_cursor_gate\.u_icg/u_moved_cursor_gate/g' \
	  $(LP_FLOW_BUILD)/3_place.def > $(LP_GATES_BAD)/no_cursor_gate.def
	! cmp -s $(LP_FLOW_BUILD)/3_place.def $(LP_GATES_BAD)/no_cursor_gate.def
	$(FLOW_PYTHON) scripts/clock_gates.py --def $(LP_FLOW_BUILD)/3_place.def > $(LP_GATES_BAD)/clock_gates_good.log
	! $(FLOW_PYTHON) scripts/clock_gates.py --def $(LP_GATES_BAD)/no_cursor_gate.def > $(LP_GATES_BAD)/clock_gates.log
	grep -x 'no clock gate on instance 0: ^u_dq\\.gen_queue\\\[(\\d+)\\\]\\.' $(LP_GATES_BAD)/clock_gates.log
	@echo "lp-gates-bad: both checks fail on their bad case alone"

# setup slack at SS of the TLB lookup on the derivative's final layout, by
# the flow's extraction in one session (an estimate, as for the others)
.PHONY: lp-tlb-path

lp-tlb-path:
	REPORT_LIBS="$(call flow_corner_libs,SS)" REPORT_ODB=$(LP_RESULTS)/6_final.odb \
	  REPORT_SDC=$(abspath $(LP_SDC_FUNC)) REPORT_SPEF=$(abspath $(LP_DIR)/tlb_path.spef) \
	  FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(ASAP7_DIR) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(LP_PNR_SCRIPT) scripts/tlb_path.tcl > $(LP_DIR)/tlb_path.txt
	grep '^tlb ' $(LP_DIR)/tlb_path.txt
