# The compact derivative: revision C's function (the 1 GHz grade's RTL with
# revc/rtl.patch) at 850 MHz, laid out anew from RTL in an outline derived
# at 60% starting utilisation, with release 1.0's pin edges and pin order.
COMPACT := kladno_ces_compact
COMPACT_DIR := build/compact
COMPACT_CONFIG := signoff/kladno_ces_compact.toml
COMPACT_SDC_FUNC := constraints/kladno_ces_func.sdc
COMPACT_SDC_SHIFT := constraints/kladno_ces_shift.sdc
COMPACT_FLOW_CONFIG := compact/flow/config.mk

# The sources are revision C's, in a copy of their own (the grade's RTL and
# revision B's bench, with revision C's change and bench cases), so that
# the derivative's planted faults patch its own copy.
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_PYTHON ?= python3
compact_design = $(shell $(COMPACT_PYTHON) -c 'import json; design = json.load(open("$(COMPACT_DESIGN)")); print(*$(1))')
COMPACT_RTL_FILES = $(call compact_design,design["files"])

.PHONY: compact-source compact-synth

compact-source: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): compact/design.json eco/source.py $(REVC_PATCHES) revc/plusargs.txt $(shell find tb rtl grade_1ghz/rtl -type f)
	$(COMPACT_PYTHON) eco/source.py --design compact/design.json --out $(COMPACT_DIR) --copy grade_1ghz rtl tb \
	  $(addprefix --patch ,$(REVC_PATCHES))
	$(COMPACT_PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] += [line.strip() for line in open("revc/plusargs.txt") if line.strip() and not line.startswith("#")]; \
	  json.dump(design, open(path, "w"), indent=2)' $@

# synthesis with the frozen script at the released 850 MHz constraints
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_SYNTH_NETLIST := $(COMPACT_SYNTH_DIR)/$(TOP).v

compact-synth: $(COMPACT_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(COMPACT_SYNTH_DIR))
$(COMPACT_SYNTH_NETLIST): $(COMPACT_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(COMPACT_SYNTH_DIR) RTL_FILES="$(COMPACT_RTL_FILES)" \
	  SDC_FUNC=$(COMPACT_SDC_FUNC)
endif

# The stock flow in build/compact/flow with the derivative's settings, which
# start from the grade's and name the hooks that differ.
COMPACT_FLOW_BUILD := $(COMPACT_DIR)/flow
COMPACT_WORK := $(abspath $(COMPACT_FLOW_BUILD))
COMPACT_RESULTS := $(COMPACT_WORK)/results/asap7/$(TOP)/base
COMPACT_REPORTS := $(COMPACT_WORK)/reports/asap7/$(TOP)/base
COMPACT_LOGS := $(COMPACT_WORK)/logs/asap7/$(TOP)/base
COMPACT_THREADS ?= $(FLOW_THREADS)
COMPACT_PNR_SCRIPT = $(PNR_EXE) -no_init -threads $(COMPACT_THREADS) -exit
COMPACT_ORFS = cd $(COMPACT_FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(COMPACT_FLOW_CONFIG)) \
  WORK_HOME=$(COMPACT_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(COMPACT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(COMPACT_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(COMPACT_SDC_FUNC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(COMPACT_RESULTS)/1_2_yosys.v \
  -o $(COMPACT_RESULTS)/1_2_yosys.sdc

define compact_write_def
	test $(COMPACT_FLOW_BUILD)/$(1).def -nt $(COMPACT_RESULTS)/$(1).odb || \
	  STAGE_ODB=$(COMPACT_RESULTS)/$(1).odb STAGE_DEF=$(COMPACT_WORK)/$(1).def \
	  $(COMPACT_PNR_SCRIPT) flow/write_def.tcl > $(COMPACT_LOGS)/$(1)_def.log
endef

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-eco compact-layout

$(COMPACT_RESULTS)/1_2_yosys.v: $(COMPACT_SYNTH_NETLIST)
	mkdir -p $(COMPACT_RESULTS) $(COMPACT_LOGS) $(COMPACT_REPORTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(COMPACT_RESULTS)/1_synth.odb; }

$(COMPACT_RESULTS)/1_2_yosys.sdc: $(COMPACT_SDC_FUNC)
	mkdir -p $(COMPACT_RESULTS)
	cmp -s $< $@ || { cp $< $@; rm -f $(COMPACT_RESULTS)/1_synth.odb; }

compact-floorplan: flow-check-tools $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_ORFS) floorplan
	$(call compact_write_def,2_floorplan)

compact-place: compact-floorplan
	$(COMPACT_ORFS) place
	$(call compact_write_def,3_place)

compact-cts: compact-place
	$(COMPACT_ORFS) $(FLOW_CORNERS) cts
	$(call compact_write_def,4_cts)

compact-grt: compact-cts
	$(COMPACT_ORFS) $(FLOW_CORNERS) grt
	$(call compact_write_def,5_1_grt)

compact-route: compact-grt
	$(COMPACT_ORFS) $(FLOW_CORNERS) route
	$(call compact_write_def,5_route)

compact-final: compact-route
	$(COMPACT_ORFS) $(FLOW_CORNERS) finish
	cp $(COMPACT_RESULTS)/6_final.def $(COMPACT_FLOW_BUILD)/6_final.def

# the scripted ECO round on the routed database and the grade's delay cells
# for the hold ends that it leaves, then the final files again
compact-eco: compact-final
	test $(COMPACT_RESULTS)/6_eco.done -nt $(COMPACT_RESULTS)/5_route.odb || { \
	  ( $(COMPACT_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco ) && \
	  ( $(COMPACT_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath grade_1ghz/flow/hold_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_hold_eco ) && \
	  ( $(COMPACT_ORFS) $(FLOW_CORNERS) finish ) && \
	  cp $(COMPACT_RESULTS)/6_final.def $(COMPACT_FLOW_BUILD)/6_final.def && \
	  touch $(COMPACT_RESULTS)/6_eco.done; }

compact-layout: compact-source compact-synth compact-eco

# the floorplan check on the placed design, with the compact plan's macro
# rules, and the derivative's settings read over the grade's and release 1.0's
COMPACT_PLACE_CONFIGS := flow/config.mk grade_1ghz/flow/config.mk $(COMPACT_FLOW_CONFIG)

.PHONY: compact-place-check compact-place-check-bad

compact-place-check: compact-place
	$(FLOW_PYTHON) scripts/place_check.py --def $(COMPACT_FLOW_BUILD)/3_place.def --plan compact \
	  $(addprefix --config ,$(COMPACT_PLACE_CONFIGS))

# its bad case: the placed design with u_tlb_ram[1] moved flush west as MY,
# as release 1.0 stacks it; the check must fail on the macro regions
COMPACT_PLACE_BAD := $(COMPACT_DIR)/place_check_bad

compact-place-check-bad: compact-place
	mkdir -p $(COMPACT_PLACE_BAD)
	sed -E 's/^( *- u_tlb\.gen_ram\\\[1\\\]\.u_tlb_ram\.u_macro fakeram_256x128 \+ (FIRM|FIXED|PLACED) \( )[0-9]+ ([0-9]+ \) )N /\12052 \3FN /' \
	  $(COMPACT_FLOW_BUILD)/3_place.def > $(COMPACT_PLACE_BAD)/placed.def
	! cmp -s $(COMPACT_FLOW_BUILD)/3_place.def $(COMPACT_PLACE_BAD)/placed.def
	! $(FLOW_PYTHON) scripts/place_check.py --def $(COMPACT_PLACE_BAD)/placed.def --plan compact \
	  $(addprefix --config ,$(COMPACT_PLACE_CONFIGS)) > $(COMPACT_PLACE_BAD)/check.log
	grep '^FAIL  macro regions .*TLB 1' $(COMPACT_PLACE_BAD)/check.log

# the whole sign-off of the derivative; its [frozen] start is the frozen
# design's final layout, for release 1.0's pin order
.PHONY: compact-signoff compact-check-design compact-own-checks compact-ci-function compact-ci-early \
  compact-figures compact-classes

compact-signoff: compact-layout eco
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

compact-check-design: compact-source
	signoff run $(COMPACT_CONFIG) --only lock,design

# The project's own checks on the derivative: the scan flush through every
# chain of the final netlist, and the four-state reset check of its RTL and
# its synthesized netlist with the read-denied page.
compact-own-checks: compact-layout
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(COMPACT_RESULTS)/6_final.v \
	  SCAN_REPORT=$(COMPACT_REPORTS)/scan_chains.txt CHECKS_BUILD=$(COMPACT_DIR)/checks
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(COMPACT_SYNTH_NETLIST) \
	  RTL_FILES="$(COMPACT_RTL_FILES)" CHECKS_BUILD=$(COMPACT_DIR)/checks

# continuous integration of the derivative: the flow through placement with
# the floorplan check and its bad case, and sign-off's early check on the
# placed design
compact-ci-early: compact-source compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW_BUILD)/3_place.def -j $(THREADS) \
	  --out build/signoff/ci_compact_early | tee $(COMPACT_DIR)/ci_early.log
	grep -q '^SIGNOFF PARTIAL' $(COMPACT_DIR)/ci_early.log

# setup endpoints by class of path at SS on a saved stage:
# make compact-classes CLASSES_STAGE=3_place CLASSES_PARASITICS=placement
compact-classes:
	REPORT_CORNER=SS REPORT_LIBS="$(call flow_corner_libs,SS)" REPORT_ODB=$(COMPACT_RESULTS)/$(CLASSES_STAGE).odb \
	  REPORT_SDC=$(abspath $(COMPACT_SDC_FUNC)) REPORT_PARASITICS=$(CLASSES_PARASITICS) REPORT_TREE_BUILT=$(CLASSES_TREE_BUILT) \
	  REPORT_SLACK_LIMIT=$(CLASSES_LIMIT) REPORT_FILE=$(COMPACT_REPORTS)/classes_$(CLASSES_STAGE).txt \
	  PLATFORM_DIR=$(ASAP7_DIR) FLOW_DIR=$(abspath flow) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(COMPACT_PNR_SCRIPT) grade_1ghz/flow/path_classes.tcl > $(COMPACT_LOGS)/classes_$(CLASSES_STAGE).log
	head -n 30 $(COMPACT_REPORTS)/classes_$(CLASSES_STAGE).txt

# final-netlist figures of the derivative, spare cells apart
compact-figures:
	$(FLOW_PYTHON) scripts/floorplan_figures.py --def $(COMPACT_FLOW_BUILD)/6_final.def --config flow/config.mk

# hand-off views of the derivative in build/views/compact, written and
# checked by the same rules as the others; make views and make views-check
# take them in too
COMPACT_VIEWS_DIR := build/views/compact
COMPACT_VIEWS = VIEWS_LAYOUT=compact-layout VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS_DIR=$(COMPACT_VIEWS_DIR) \
  FLOW_SDC=$(COMPACT_SDC_FUNC) VIEWS_SIGNOFF_REPORT=build/signoff/$(COMPACT)/report.json GRADE_VIEWS_NESTED=1

.PHONY: compact-views compact-views-check

compact-views:
	$(MAKE) --no-print-directory views $(COMPACT_VIEWS)

compact-views-check:
	$(MAKE) --no-print-directory views-check $(COMPACT_VIEWS)

ifndef GRADE_VIEWS_NESTED
views: compact-views
views-check: compact-views-check
endif

# the derivative's routed block and its placed cells by unit, for the README
runs/kladno_ces_compact.png: $(COMPACT_FLOW_BUILD)/6_final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(COMPACT_WORK)/6_final.def \
	  FLOW_PICTURE_PNG=$(abspath $@) FLOW_PICTURE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION) \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(COMPACT_THREADS) flow/final_picture.tcl > $(COMPACT_LOGS)/final_picture.log
	ls -l $@

runs/kladno_ces_compact_units.png: $(COMPACT_FLOW_BUILD)/6_final.def scripts/unit_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $< --config flow/config.mk --png $@ --width $(FLOW_UNITS_WIDTH)
	ls -l $@

# a trial's placed cells by unit for its run record: make compact-trial-picture TRIAL=t1
COMPACT_TRIAL_STAGE ?= 3_place

.PHONY: compact-trial-picture compact-band

compact-trial-picture:
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $(COMPACT_FLOW_BUILD)/$(COMPACT_TRIAL_STAGE).def \
	  --config flow/config.mk --png runs/compact-$(TRIAL).png --width $(FLOW_UNITS_WIDTH)
	ls -l runs/compact-$(TRIAL).png

# cell density of the band under the queue rows and of the queue channels
# on a saved stage: make compact-band COMPACT_TRIAL_STAGE=6_final
compact-band:
	PYTHONPATH=scripts $(FLOW_PYTHON) compact/band_report.py --def $(COMPACT_FLOW_BUILD)/$(COMPACT_TRIAL_STAGE).def
