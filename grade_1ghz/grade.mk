GRADE := kladno_ces_1ghz
GRADE_DIR := build/grade_1ghz
GRADE_SOURCE_DESIGN := grade_1ghz/design.json
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_CONFIG := signoff/kladno_ces_1ghz.toml
GRADE_SDC_FUNC := grade_1ghz/constraints/kladno_ces_1ghz_func.sdc
GRADE_SDC_SHIFT := constraints/kladno_ces_shift.sdc
GRADE_FLOW_CONFIG := grade_1ghz/flow/config.mk
GRADE_PYTHON ?= python3
GRADE_PATCHES := eco/tb.patch
GRADE_MEND_PATCH := grade_1ghz/reset_ready.patch
GRADE_RELEASED_DIR := $(GRADE_DIR)/released
GRADE_RELEASED_DESIGN := $(GRADE_RELEASED_DIR)/design.json
grade_design = $(shell $(GRADE_PYTHON) -c 'import json; design = json.load(open("$(GRADE_RELEASED_DESIGN)")); print(*$(1))')
GRADE_RTL_FILES = $(call grade_design,design["files"])

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-cts grade-grt grade-route grade-final \
  grade-eco grade-layout grade-signoff grade-check-design grade-ci-function grade-ci-early \
  grade-ci-equivalence grade-place-check grade-own-checks

# The grade's layout flow takes the released grade's RTL (GRADE_RTL_FILES):
# the frozen units without the readies' clear (grade_1ghz/reset_ready.patch
# taken out of a copy) and the grade's own package and TLB. The signed-off
# grade is that layout with the readies' clear taken in metal
# (grade_1ghz/mend.mk). Its sources are the frozen units and revision B's
# bench (the frozen bench with eco/tb.patch), in copies of their own.
grade-source: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(GRADE_SOURCE_DESIGN) eco/source.py $(GRADE_PATCHES) $(shell find rtl tb -type f)
	$(GRADE_PYTHON) eco/source.py --design $(GRADE_SOURCE_DESIGN) --out $(GRADE_DIR) --copy rtl tb \
	  $(addprefix --patch ,$(GRADE_PATCHES))

$(GRADE_RELEASED_DESIGN): $(GRADE_SOURCE_DESIGN) eco/source.py $(GRADE_MEND_PATCH) $(shell find rtl -type f)
	$(GRADE_PYTHON) eco/source.py --design $(GRADE_SOURCE_DESIGN) --out $(GRADE_RELEASED_DIR) --copy rtl \
	  --unpatch $(GRADE_MEND_PATCH)

# synthesis with the frozen script at the grade's constraints
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v

grade-synth: $(GRADE_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(GRADE_SYNTH_DIR))
$(GRADE_SYNTH_NETLIST): $(GRADE_RELEASED_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_FILES="$(GRADE_RTL_FILES)" \
	  SDC_FUNC=$(GRADE_SDC_FUNC)
endif

# The stock flow in build/grade_1ghz/flow with the grade's settings, which
# start from the frozen design's and name the hooks that differ.
GRADE_FLOW_BUILD := $(GRADE_DIR)/flow
GRADE_WORK := $(abspath $(GRADE_FLOW_BUILD))
GRADE_RESULTS := $(GRADE_WORK)/results/asap7/$(TOP)/base
GRADE_REPORTS := $(GRADE_WORK)/reports/asap7/$(TOP)/base
GRADE_LOGS := $(GRADE_WORK)/logs/asap7/$(TOP)/base
GRADE_THREADS ?= $(FLOW_THREADS)
GRADE_PNR_SCRIPT = $(PNR_EXE) -no_init -threads $(GRADE_THREADS) -exit
GRADE_ORFS = cd $(GRADE_FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(GRADE_FLOW_CONFIG)) \
  WORK_HOME=$(GRADE_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(GRADE_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(GRADE_SDC_FUNC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(GRADE_RESULTS)/1_2_yosys.v \
  -o $(GRADE_RESULTS)/1_2_yosys.sdc

define grade_write_def
	test $(GRADE_FLOW_BUILD)/$(1).def -nt $(GRADE_RESULTS)/$(1).odb || \
	  STAGE_ODB=$(GRADE_RESULTS)/$(1).odb STAGE_DEF=$(GRADE_WORK)/$(1).def \
	  $(GRADE_PNR_SCRIPT) flow/write_def.tcl > $(GRADE_LOGS)/$(1)_def.log
endef

$(GRADE_RESULTS)/1_2_yosys.v: $(GRADE_SYNTH_NETLIST)
	mkdir -p $(GRADE_RESULTS) $(GRADE_LOGS) $(GRADE_REPORTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(GRADE_RESULTS)/1_synth.odb; }

$(GRADE_RESULTS)/1_2_yosys.sdc: $(GRADE_SDC_FUNC)
	mkdir -p $(GRADE_RESULTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(GRADE_RESULTS)/1_synth.odb; }

grade-floorplan: flow-check-tools $(GRADE_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_2_yosys.sdc
	$(GRADE_ORFS) floorplan
	$(call grade_write_def,2_floorplan)

grade-place: grade-floorplan
	$(GRADE_ORFS) place
	$(call grade_write_def,3_place)

grade-cts: grade-place
	$(GRADE_ORFS) $(FLOW_CORNERS) cts
	$(call grade_write_def,4_cts)

grade-grt: grade-cts
	$(GRADE_ORFS) $(FLOW_CORNERS) grt
	$(call grade_write_def,5_1_grt)

grade-route: grade-grt
	$(GRADE_ORFS) $(FLOW_CORNERS) route
	$(call grade_write_def,5_route)

grade-final: grade-route
	$(GRADE_ORFS) $(FLOW_CORNERS) finish
	cp $(GRADE_RESULTS)/6_final.def $(GRADE_FLOW_BUILD)/6_final.def

# The scripted ECO round on the routed database, the grade's delay cells for
# the hold ends that it leaves, then the final files again.
grade-eco: grade-final
	test $(GRADE_RESULTS)/6_eco.done -nt $(GRADE_RESULTS)/5_route.odb || { \
	  ( $(GRADE_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco ) && \
	  ( $(GRADE_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath grade_1ghz/flow/hold_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_hold_eco ) && \
	  ( $(GRADE_ORFS) $(FLOW_CORNERS) finish ) && \
	  cp $(GRADE_RESULTS)/6_final.def $(GRADE_FLOW_BUILD)/6_final.def && \
	  touch $(GRADE_RESULTS)/6_eco.done; }

grade-layout: grade-source grade-eco grade-mend-layout

# the whole sign-off of the grade; its [frozen] start is the grade's layout
# before the metal change
grade-signoff: grade-layout eco-layout
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

grade-check-design: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design

# continuous integration of the grade: function checks, the placed design's
# constraints, and the proof of the placed netlist
GRADE_PLACED_NETLIST := $(GRADE_FLOW_BUILD)/3_place.v

grade-ci-function: grade-source
	mkdir -p $(GRADE_DIR)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci_grade_function | tee $(GRADE_DIR)/ci_function.log
	! grep -q '^SIGNOFF FAIL' $(GRADE_DIR)/ci_function.log

grade-ci-early: grade-source grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW_BUILD)/3_place.def -j $(THREADS) \
	  --out build/signoff/ci_grade_early | tee $(GRADE_DIR)/ci_early.log
	grep -q '^SIGNOFF PARTIAL' $(GRADE_DIR)/ci_early.log

$(GRADE_PLACED_NETLIST): $(GRADE_FLOW_BUILD)/3_place.def
	STAGE_ODB=$(GRADE_RESULTS)/3_place.odb STAGE_NETLIST=$(abspath $@) \
	  $(GRADE_PNR_SCRIPT) flow/write_netlist.tcl > $(GRADE_LOGS)/write_netlist.log

$(GRADE_FLOW_BUILD)/3_place.def: grade-place

grade-ci-equivalence: $(GRADE_PLACED_NETLIST) $(GRADE_RELEASED_DESIGN)
	$(MAKE) --no-print-directory equivalence EQUIV_DIR=$(GRADE_DIR)/equivalence SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	  RTL_FILES="$(GRADE_RTL_FILES)" SDC_FUNC=$(GRADE_SDC_FUNC) EQUIV_INPUT=$(GRADE_PLACED_NETLIST)

# the grade takes its floorplan and scan settings from the frozen design's
# flow/config.mk, so the check reads those
grade-place-check: grade-place
	$(FLOW_PYTHON) scripts/place_check.py --def $(GRADE_FLOW_BUILD)/3_place.def --config flow/config.mk

# setup endpoints by class of path at SS on a saved stage:
# make grade-classes CLASSES_STAGE=3_place CLASSES_PARASITICS=placement
CLASSES_STAGE ?= 6_final
CLASSES_PARASITICS ?= extract
CLASSES_LIMIT ?= 0
CLASSES_TREE_BUILT = $(if $(filter 2_% 3_%,$(CLASSES_STAGE)),0,1)

.PHONY: grade-classes

grade-classes:
	REPORT_CORNER=SS REPORT_LIBS="$(call flow_corner_libs,SS)" REPORT_ODB=$(GRADE_RESULTS)/$(CLASSES_STAGE).odb \
	  REPORT_SDC=$(abspath $(GRADE_SDC_FUNC)) REPORT_PARASITICS=$(CLASSES_PARASITICS) REPORT_TREE_BUILT=$(CLASSES_TREE_BUILT) \
	  REPORT_SLACK_LIMIT=$(CLASSES_LIMIT) REPORT_FILE=$(GRADE_REPORTS)/classes_$(CLASSES_STAGE).txt \
	  PLATFORM_DIR=$(ASAP7_DIR) FLOW_DIR=$(abspath flow) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(GRADE_PNR_SCRIPT) grade_1ghz/flow/path_classes.tcl > $(GRADE_LOGS)/classes_$(CLASSES_STAGE).log
	head -n 30 $(GRADE_REPORTS)/classes_$(CLASSES_STAGE).txt

# hold buffer chains of a saved stage by the pin that they end at
.PHONY: grade-hold-buffers

grade-hold-buffers:
	REPORT_ODB=$(GRADE_RESULTS)/$(CLASSES_STAGE).odb REPORT_FILE=$(GRADE_REPORTS)/hold_buffers_$(CLASSES_STAGE).txt \
	  $(GRADE_PNR_SCRIPT) grade_1ghz/flow/hold_buffers.tcl > $(GRADE_LOGS)/hold_buffers_$(CLASSES_STAGE).log
	cat $(GRADE_REPORTS)/hold_buffers_$(CLASSES_STAGE).txt

# hand-off views of the grade in build/views/grade_1ghz, written and checked
# by the same rules as the ECO's; make views and make views-check take them
# in too
GRADE_VIEWS_DIR := build/views/grade_1ghz
GRADE_VIEWS = VIEWS_LAYOUT=grade-layout VIEWS_RESULTS=$(GRADE_MEND_RESULTS) VIEWS_DIR=$(GRADE_VIEWS_DIR) \
  FLOW_SDC=$(GRADE_SDC_FUNC) VIEWS_SIGNOFF_REPORT=build/signoff/$(GRADE)/report.json GRADE_VIEWS_NESTED=1

.PHONY: grade-views grade-views-check

grade-views:
	$(MAKE) --no-print-directory views $(GRADE_VIEWS)

grade-views-check:
	$(MAKE) --no-print-directory views-check $(GRADE_VIEWS)

ifndef GRADE_VIEWS_NESTED
views: grade-views
views-check: grade-views-check
endif

# final-netlist figures of the grade, spare cells apart
.PHONY: grade-figures

grade-figures:
	$(FLOW_PYTHON) scripts/floorplan_figures.py --def $(GRADE_MEND_RESULTS)/6_final.def --config flow/config.mk

# The project's own checks on the grade: the scan flush through every chain
# of the final netlist, and the four-state reset check of its RTL and its
# synthesized netlist. make signoff runs the grade's sign-off and these beside
# release 1.0's two designs.
.PHONY: grade-own-checks

grade-own-checks: grade-layout
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(GRADE_MEND_RESULTS)/6_final.v \
	  SCAN_REPORT=$(GRADE_REPORTS)/scan_chains.txt CHECKS_BUILD=$(GRADE_DIR)/checks
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(GRADE_MEND_SYNTH_NETLIST) \
	  RTL_FILES="$(call grade_mend_design,design["files"])" CHECKS_BUILD=$(GRADE_DIR)/checks

