# The deep-queue derivative: the low-power derivative's function (revision
# C with the 16 macro clock gates) with each instance's descriptor queue 256
# transfers deep in a fakeram7_256x256 macro (deep/rtl.patch), at 850 MHz in
# an outline of its own with release 1.0's pin edges and pin order.
DEEP := kladno_ces_deep
DEEP_DIR := build/deep
DEEP_CONFIG := signoff/kladno_ces_deep.toml
DEEP_SDC_FUNC := build/deep/constraints/kladno_ces_func.sdc
DEEP_SDC_SHIFT := build/deep/constraints/kladno_ces_shift.sdc
DEEP_FLOW_CONFIG := deep/flow/config.mk
DEEP_PATCHES := $(LP_PATCHES) deep/tb.patch deep/rtl.patch
DEEP_PLUSARGS := revc/plusargs.txt deep/plusargs.txt

# the queue macro differs; synthesis, timing, equivalence and views take
# the derivative's list on their command line, and the reports below the
# corner's Liberty with the derivative's queue macro
DEEP_MACRO_NAMES := fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64
deep_corner_libs = $(subst /fakeram7_64x256.lib,/fakeram7_256x256.lib,$(call flow_corner_libs,$(1)))

# The sources are the low-power derivative's, in a copy of their own, with
# the queue depth and the bench's patched in, so that the derivative's
# planted faults patch its own copy.
DEEP_DESIGN := $(DEEP_DIR)/design.json
DEEP_PYTHON ?= python3
deep_design = $(shell $(DEEP_PYTHON) -c 'import json; design = json.load(open("$(DEEP_DESIGN)")); print(*$(1))')
DEEP_RTL_FILES = $(call deep_design,design["files"])

.PHONY: deep-source deep-synth

deep-source: $(DEEP_DESIGN) $(DEEP_SDC_FUNC) $(DEEP_SDC_SHIFT)

# The released 850 MHz constraints, generated with the queue macro's name
# in their list of macros with a single view (10% of derate each way), and
# nothing else changed; the rule fails unless exactly that one line differs.
build/deep/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed 's#\*/fakeram7_64x256 #*/fakeram7_256x256 #' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^[<>]')" -eq 2
	grep -q '^set macro_masters \[get_lib_cells {\*/fakeram7_256x256 ' $@.new
	mv $@.new $@

$(DEEP_DESIGN): deep/design.json eco/source.py $(DEEP_PATCHES) $(DEEP_PLUSARGS) $(shell find tb rtl grade_1ghz/rtl -type f)
	$(DEEP_PYTHON) eco/source.py --design deep/design.json --out $(DEEP_DIR) --copy grade_1ghz rtl tb \
	  $(addprefix --patch ,$(DEEP_PATCHES))
	$(DEEP_PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] += [line.strip() for name in sys.argv[2:] for line in open(name) if line.strip() and not line.startswith("#")]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(DEEP_PLUSARGS)

# synthesis with the frozen script at the released 850 MHz constraints
DEEP_SYNTH_DIR := $(DEEP_DIR)/synth
DEEP_SYNTH_NETLIST := $(DEEP_SYNTH_DIR)/$(TOP).v

deep-synth: $(DEEP_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(DEEP_SYNTH_DIR))
$(DEEP_SYNTH_NETLIST): $(DEEP_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DEEP_SYNTH_DIR) RTL_FILES="$(DEEP_RTL_FILES)" \
	  SDC_FUNC=$(DEEP_SDC_FUNC) MACRO_NAMES="$(DEEP_MACRO_NAMES)"
endif

# The stock flow in build/deep/flow with the derivative's settings, which
# start from the low-power derivative's and name the hooks that differ.
DEEP_FLOW_BUILD := $(DEEP_DIR)/flow
DEEP_WORK := $(abspath $(DEEP_FLOW_BUILD))
DEEP_RESULTS := $(DEEP_WORK)/results/asap7/$(TOP)/base
DEEP_REPORTS := $(DEEP_WORK)/reports/asap7/$(TOP)/base
DEEP_LOGS := $(DEEP_WORK)/logs/asap7/$(TOP)/base
DEEP_THREADS ?= $(FLOW_THREADS)
DEEP_PNR_SCRIPT = $(PNR_EXE) -no_init -threads $(DEEP_THREADS) -exit
DEEP_ORFS = cd $(DEEP_FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(DEEP_FLOW_CONFIG)) \
  WORK_HOME=$(DEEP_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(DEEP_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(DEEP_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(DEEP_SDC_FUNC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(DEEP_RESULTS)/1_2_yosys.v \
  -o $(DEEP_RESULTS)/1_2_yosys.sdc

define deep_write_def
	test $(DEEP_FLOW_BUILD)/$(1).def -nt $(DEEP_RESULTS)/$(1).odb || \
	  STAGE_ODB=$(DEEP_RESULTS)/$(1).odb STAGE_DEF=$(DEEP_WORK)/$(1).def \
	  $(DEEP_PNR_SCRIPT) flow/write_def.tcl > $(DEEP_LOGS)/$(1)_def.log
endef

.PHONY: deep-floorplan deep-place deep-cts deep-grt deep-route deep-final deep-eco deep-layout

$(DEEP_RESULTS)/1_2_yosys.v: $(DEEP_SYNTH_NETLIST)
	mkdir -p $(DEEP_RESULTS) $(DEEP_LOGS) $(DEEP_REPORTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(DEEP_RESULTS)/1_synth.odb; }

$(DEEP_RESULTS)/1_2_yosys.sdc: $(DEEP_SDC_FUNC)
	mkdir -p $(DEEP_RESULTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(DEEP_RESULTS)/1_synth.odb; }

deep-floorplan: flow-check-tools $(DEEP_RESULTS)/1_2_yosys.v $(DEEP_RESULTS)/1_2_yosys.sdc
	$(DEEP_ORFS) floorplan
	$(call deep_write_def,2_floorplan)

deep-place: deep-floorplan
	$(DEEP_ORFS) place
	$(call deep_write_def,3_place)

deep-cts: deep-place
	$(DEEP_ORFS) $(FLOW_CORNERS) cts
	$(call deep_write_def,4_cts)

deep-grt: deep-cts
	$(DEEP_ORFS) $(FLOW_CORNERS) grt
	$(call deep_write_def,5_1_grt)

deep-route: deep-grt
	$(DEEP_ORFS) $(FLOW_CORNERS) route
	$(call deep_write_def,5_route)

deep-final: deep-route
	$(DEEP_ORFS) $(FLOW_CORNERS) finish
	cp $(DEEP_RESULTS)/6_final.def $(DEEP_FLOW_BUILD)/6_final.def

# the scripted ECO round on the routed database and the grade's delay cells
# for the hold ends that it leaves, then the final files again
deep-eco: deep-final
	test $(DEEP_RESULTS)/6_eco.done -nt $(DEEP_RESULTS)/5_route.odb || { \
	  ( $(DEEP_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco ) && \
	  ( $(DEEP_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath grade_1ghz/flow/hold_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_hold_eco ) && \
	  ( $(DEEP_ORFS) $(FLOW_CORNERS) finish ) && \
	  cp $(DEEP_RESULTS)/6_final.def $(DEEP_FLOW_BUILD)/6_final.def && \
	  touch $(DEEP_RESULTS)/6_eco.done; }

deep-layout: deep-source deep-synth deep-eco

# the floorplan check on the placed design, with the deep plan's macro
# rules, and the derivative's settings read over the low-power and compact
# derivatives', the grade's and release 1.0's
DEEP_PLACE_CONFIGS := flow/config.mk grade_1ghz/flow/config.mk $(COMPACT_FLOW_CONFIG) $(LP_FLOW_CONFIG) $(DEEP_FLOW_CONFIG)

.PHONY: deep-place-check deep-place-check-bad

deep-place-check: deep-place
	$(FLOW_PYTHON) scripts/place_check.py --def $(DEEP_FLOW_BUILD)/3_place.def --plan deep \
	  $(addprefix --config ,$(DEEP_PLACE_CONFIGS))

# its bad case: the placed design with u_tlb_ram[1] moved 60 um up the west
# edge, off its south end; the check must fail on the macro regions
DEEP_PLACE_BAD := $(DEEP_DIR)/place_check_bad

deep-place-check-bad: deep-place
	mkdir -p $(DEEP_PLACE_BAD)
	sed -E 's/^( *- u_tlb\.gen_ram\\\[1\\\]\.u_tlb_ram\.u_macro fakeram_256x128 \+ (FIRM|FIXED|PLACED) \( [0-9]+ )[0-9]+ /\160000 /' \
	  $(DEEP_FLOW_BUILD)/3_place.def > $(DEEP_PLACE_BAD)/placed.def
	! cmp -s $(DEEP_FLOW_BUILD)/3_place.def $(DEEP_PLACE_BAD)/placed.def
	! $(FLOW_PYTHON) scripts/place_check.py --def $(DEEP_PLACE_BAD)/placed.def --plan deep \
	  $(addprefix --config ,$(DEEP_PLACE_CONFIGS)) > $(DEEP_PLACE_BAD)/check.log
	grep '^FAIL  macro regions .*TLB 1 not at the south end of the west edge' $(DEEP_PLACE_BAD)/check.log

# the whole sign-off of the derivative; its [frozen] start is the frozen
# design's final layout, for release 1.0's pin order
.PHONY: deep-signoff deep-check-design deep-own-checks deep-ci-function deep-ci-early \
  deep-figures deep-classes

deep-signoff: deep-layout eco
	signoff run $(DEEP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

deep-check-design: deep-source
	signoff run $(DEEP_CONFIG) --only lock,design

# The project's own checks on the derivative: the scan flush through every
# chain of the final netlist, and the four-state reset check of its RTL and
# its synthesized netlist with the read-denied page.
deep-own-checks: deep-layout
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(DEEP_RESULTS)/6_final.v \
	  SCAN_REPORT=$(DEEP_REPORTS)/scan_chains.txt CHECKS_BUILD=$(DEEP_DIR)/checks
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(DEEP_SYNTH_NETLIST) \
	  RTL_FILES="$(DEEP_RTL_FILES)" CHECKS_BUILD=$(DEEP_DIR)/checks

# continuous integration of the derivative: the flow through placement with
# the floorplan check and its bad case, and sign-off's early check on the
# placed design
deep-ci-early: deep-source deep-place
	signoff run $(DEEP_CONFIG) --early $(DEEP_FLOW_BUILD)/3_place.def -j $(THREADS) \
	  --out build/signoff/ci_deep_early | tee $(DEEP_DIR)/ci_early.log
	grep -q '^SIGNOFF PARTIAL' $(DEEP_DIR)/ci_early.log

# setup endpoints by class of path at SS on a saved stage:
# make deep-classes CLASSES_STAGE=3_place CLASSES_PARASITICS=placement
deep-classes:
	REPORT_CORNER=SS REPORT_LIBS="$(call deep_corner_libs,SS)" REPORT_ODB=$(DEEP_RESULTS)/$(CLASSES_STAGE).odb \
	  REPORT_SDC=$(abspath $(DEEP_SDC_FUNC)) REPORT_PARASITICS=$(CLASSES_PARASITICS) REPORT_TREE_BUILT=$(CLASSES_TREE_BUILT) \
	  REPORT_SLACK_LIMIT=$(CLASSES_LIMIT) REPORT_FILE=$(DEEP_REPORTS)/classes_$(CLASSES_STAGE).txt \
	  PLATFORM_DIR=$(ASAP7_DIR) FLOW_DIR=$(abspath flow) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(DEEP_PNR_SCRIPT) grade_1ghz/flow/path_classes.tcl > $(DEEP_LOGS)/classes_$(CLASSES_STAGE).log
	head -n 30 $(DEEP_REPORTS)/classes_$(CLASSES_STAGE).txt

# final-netlist figures of the derivative, spare cells apart
deep-figures:
	$(FLOW_PYTHON) scripts/floorplan_figures.py --def $(DEEP_FLOW_BUILD)/6_final.def --config $(DEEP_FLOW_CONFIG)

# hand-off views of the derivative in build/views/deep, written and
# checked by the same rules as the others; make views and make views-check
# take them in too
DEEP_VIEWS_DIR := build/views/deep
DEEP_VIEWS = VIEWS_LAYOUT=deep-layout VIEWS_RESULTS=$(DEEP_RESULTS) VIEWS_DIR=$(DEEP_VIEWS_DIR) \
  FLOW_SDC=$(DEEP_SDC_FUNC) VIEWS_SIGNOFF_REPORT=build/signoff/$(DEEP)/report.json GRADE_VIEWS_NESTED=1 \
  MACRO_NAMES="$(DEEP_MACRO_NAMES)" SDC_SHIFT=$(DEEP_SDC_SHIFT)

.PHONY: deep-views deep-views-check

deep-views:
	$(MAKE) --no-print-directory views $(DEEP_VIEWS)

deep-views-check:
	$(MAKE) --no-print-directory views-check $(DEEP_VIEWS)

ifndef GRADE_VIEWS_NESTED
views: deep-views
views-check: deep-views-check
endif

# the derivative's routed block and its placed cells by unit, for the README
runs/kladno_ces_deep.png: $(DEEP_FLOW_BUILD)/6_final.def deep/flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(DEEP_WORK)/6_final.def \
	  FLOW_PICTURE_PNG=$(abspath $@) FLOW_PICTURE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION) \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(DEEP_THREADS) deep/flow/final_picture.tcl > $(DEEP_LOGS)/final_picture.log
	ls -l $@

# the 16 macro clock gates framed in red
DEEP_GATE_MARK := ^u_(dq|tlb|cpl)\.gen_\w+\[[0-9]\]\.u_\w+_ram\.u_(clock|read|write)_gate\.

runs/kladno_ces_deep_units.png: $(DEEP_FLOW_BUILD)/6_final.def scripts/unit_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $< --config $(DEEP_FLOW_CONFIG) --png $@ --width $(FLOW_UNITS_WIDTH) \
	  --mark '$(DEEP_GATE_MARK)' --mark-label 'macro clock gates'
	ls -l $@

# a trial's placed cells by unit for its run record: make deep-trial-picture TRIAL=t1
DEEP_TRIAL_STAGE ?= 3_place

.PHONY: deep-trial-picture

deep-trial-picture:
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $(DEEP_FLOW_BUILD)/$(DEEP_TRIAL_STAGE).def \
	  --config $(DEEP_FLOW_CONFIG) --png runs/deep-$(TRIAL).png --width $(FLOW_UNITS_WIDTH) \
	  --mark '$(DEEP_GATE_MARK)' --mark-label 'macro clock gates'
	ls -l runs/deep-$(TRIAL).png

# the macro clock gates on a saved stage: each macro clock pin behind a gate
# of its own, and each gate's distance from its pin
# (make deep-gate-report DEEP_TRIAL_STAGE=3_place)
.PHONY: deep-gate-report deep-clock-report

deep-gate-report:
	PYTHONPATH=scripts $(FLOW_PYTHON) lp/gate_report.py --def $(DEEP_FLOW_BUILD)/$(DEEP_TRIAL_STAGE).def \
	  --config $(DEEP_FLOW_CONFIG) | tee $(DEEP_REPORTS)/gate_report_$(DEEP_TRIAL_STAGE).txt

# clock arrivals at the registers, gates and macros at SS, TT and FF on a
# saved stage (make deep-clock-report REPORT_STAGE=4_cts REPORT_PARASITICS=placement)
deep-clock-report:
	$(MAKE) --no-print-directory clock-report FLOW_RESULTS=$(DEEP_RESULTS) FLOW_REPORTS=$(DEEP_REPORTS) \
	  FLOW_SDC=$(DEEP_SDC_FUNC) MACRO_NAMES="$(DEEP_MACRO_NAMES)"

# the two gate checks' bad cases on the placed design: a queue macro's gate
# output taken off its clock pin must fail the gate report, and instance 0's
# cursor gate renamed out of its unit must fail the per-instance gate count,
# which the queue macro's own gate (no register behind it) must not satisfy
DEEP_GATES_BAD := $(DEEP_DIR)/gates_bad

.PHONY: deep-gates-bad

deep-gates-bad: deep-place
	mkdir -p $(DEEP_GATES_BAD)
	sed -E 's/ \( u_dq\.gen_queue\\\[0\\\]\.u_dq_ram\.u_clock_gate\.u_icg GCLK \)//' \
	  $(DEEP_FLOW_BUILD)/3_place.def > $(DEEP_GATES_BAD)/ungated.def
	! cmp -s $(DEEP_FLOW_BUILD)/3_place.def $(DEEP_GATES_BAD)/ungated.def
	! PYTHONPATH=scripts $(FLOW_PYTHON) lp/gate_report.py --def $(DEEP_GATES_BAD)/ungated.def \
	  --config $(DEEP_FLOW_CONFIG) > $(DEEP_GATES_BAD)/gate_report.log
	grep -x 'FAIL  u_dq.gen_queue\\\[0\\\].u_dq_ram.u_macro/clk is not driven by a clock gate' $(DEEP_GATES_BAD)/gate_report.log
	test $$(grep -c '^FAIL' $(DEEP_GATES_BAD)/gate_report.log) -eq 1
	sed -E 's/u_dq\.gen_queue\\\[0\\\]\.u_cursor_gate\.u_icg/u_moved_cursor_gate/g' \
	  $(DEEP_FLOW_BUILD)/3_place.def > $(DEEP_GATES_BAD)/no_cursor_gate.def
	! cmp -s $(DEEP_FLOW_BUILD)/3_place.def $(DEEP_GATES_BAD)/no_cursor_gate.def
	$(FLOW_PYTHON) scripts/clock_gates.py --def $(DEEP_FLOW_BUILD)/3_place.def > $(DEEP_GATES_BAD)/clock_gates_good.log
	! $(FLOW_PYTHON) scripts/clock_gates.py --def $(DEEP_GATES_BAD)/no_cursor_gate.def > $(DEEP_GATES_BAD)/clock_gates.log
	grep -x 'no clock gate on instance 0: ^u_dq\\.gen_queue\\\[(\\d+)\\\]\\.' $(DEEP_GATES_BAD)/clock_gates.log
	@echo "deep-gates-bad: both checks fail on their bad case alone"

# setup slack at SS of the TLB lookup on the derivative's final layout, by
# the flow's extraction in one session (an estimate, as for the others)
.PHONY: deep-tlb-path

deep-tlb-path:
	REPORT_LIBS="$(call deep_corner_libs,SS)" REPORT_ODB=$(DEEP_RESULTS)/6_final.odb \
	  REPORT_SDC=$(abspath $(DEEP_SDC_FUNC)) REPORT_SPEF=$(abspath $(DEEP_DIR)/tlb_path.spef) \
	  FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(ASAP7_DIR) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(DEEP_PNR_SCRIPT) scripts/tlb_path.tcl > $(DEEP_DIR)/tlb_path.txt
	grep '^tlb ' $(DEEP_DIR)/tlb_path.txt

# cell density of the band under the queue rows, the west column, the east
# region and the queue channels on a saved stage:
# make deep-band DEEP_TRIAL_STAGE=6_final
.PHONY: deep-band

deep-band:
	PYTHONPATH=scripts:deep $(FLOW_PYTHON) deep/band_report.py --def $(DEEP_FLOW_BUILD)/$(DEEP_TRIAL_STAGE).def \
	  | tee $(DEEP_REPORTS)/band_$(DEEP_TRIAL_STAGE).txt

# continuous integration of the derivative's function: the bench with the
# deep-queue tests, coverage and mutants
.PHONY: deep-ci-function

deep-ci-function: deep-source
	mkdir -p $(DEEP_DIR)
	signoff run $(DEEP_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci_deep_function | tee $(DEEP_DIR)/ci_function.log
	! grep -q '^SIGNOFF FAIL' $(DEEP_DIR)/ci_function.log

# The clock tree of the compact, low-power and deep-queue derivatives' final
# layouts by level and by what each buffer drives (macro gates, register
# gates, registers), one report a design in its reports folder; and its bad
# case, a final DEF without the clock net, which must stop the report.
TREE_DESIGNS := compact:$(COMPACT_FLOW_BUILD):$(COMPACT_FLOW_CONFIG):$(COMPACT_REPORTS) \
  lp:$(LP_FLOW_BUILD):$(LP_FLOW_CONFIG):$(LP_REPORTS) deep:$(DEEP_FLOW_BUILD):$(DEEP_FLOW_CONFIG):$(DEEP_REPORTS)
TREE_BAD := $(DEEP_DIR)/tree_report_bad

.PHONY: tree-report tree-report-bad

tree-report:
	@for entry in $(TREE_DESIGNS); do \
	  IFS=: read name build config reports <<< "$$entry"; \
	  echo "== $$name: $$build/6_final.def"; \
	  $(FLOW_PYTHON) scripts/clock_tree_report.py --def $$build/6_final.def --config $$config \
	    > $$reports/clock_tree.txt || exit 1; \
	  cat $$reports/clock_tree.txt; \
	done

tree-report-bad:
	mkdir -p $(TREE_BAD)
	sed '/^    - clk ( PIN clk )/,/;$$/d' $(DEEP_FLOW_BUILD)/6_final.def > $(TREE_BAD)/no_clock_net.def
	! cmp -s $(DEEP_FLOW_BUILD)/6_final.def $(TREE_BAD)/no_clock_net.def
	! $(FLOW_PYTHON) scripts/clock_tree_report.py --def $(TREE_BAD)/no_clock_net.def --config $(DEEP_FLOW_CONFIG) \
	  > $(TREE_BAD)/report.log 2>&1
	grep -q 'port clk has no net in the DEF' $(TREE_BAD)/report.log

# the static drop map of the derivative's sign-off run, VDD beside VSS, for
# its record: make runs/kladno_ces_deep_drop.png (DEEP_DROP_RUN: the run's
# folder)
DEEP_DROP_RUN ?= build/signoff/$(DEEP)

runs/kladno_ces_deep_drop.png: deep/drop_map.py
	$(FLOW_PYTHON) deep/drop_map.py --run $(DEEP_DROP_RUN) --png $@

# setup slack at SS of each queue macro's read into the head registers on
# the derivative's final layout, by the flow's extraction in one session
.PHONY: deep-queue-read

deep-queue-read:
	REPORT_LIBS="$(call deep_corner_libs,SS)" REPORT_ODB=$(DEEP_RESULTS)/6_final.odb \
	  REPORT_SDC=$(abspath $(DEEP_SDC_FUNC)) REPORT_SPEF=$(abspath $(DEEP_DIR)/queue_read.spef) \
	  FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(ASAP7_DIR) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(DEEP_PNR_SCRIPT) deep/queue_read.tcl > $(DEEP_DIR)/queue_read.txt
	grep '^queue ' $(DEEP_DIR)/queue_read.txt

# global route's congested gcells by region of the plan (the band and its
# south pins, the channels, the seam and halos of the queue block, the
# north strip): make deep-congestion
.PHONY: deep-congestion

deep-congestion:
	PYTHONPATH=scripts:deep $(FLOW_PYTHON) deep/congestion_report.py --def $(DEEP_FLOW_BUILD)/5_1_grt.def \
	  --report $(DEEP_REPORTS)/congestion.rpt | tee $(DEEP_REPORTS)/congestion_regions.txt
