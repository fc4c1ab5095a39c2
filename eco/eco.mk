ECO_DIR := build/eco
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPIES := rtl tb
ECO_PYTHON ?= python3
ECO_CONFIG := signoff/kladno_ces_eco.toml

.PHONY: eco-source eco-synth eco-cones eco-cones-bad eco-layout eco-signoff eco-report

# copy of the frozen sources with the change applied, and its design file
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): design.json eco/source.py $(ECO_PATCHES) $(shell find $(ECO_COPIES) -type f)
	$(ECO_PYTHON) eco/source.py --design design.json --out $(ECO_DIR) --copy $(ECO_COPIES) \
	  $(addprefix --patch ,$(ECO_PATCHES))

# Synthesis of the changed RTL with the frozen script and settings, so that
# register names match. Its own digest decides whether it runs, so the
# netlist is only rewritten when an input changed.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
eco_design = $(shell $(ECO_PYTHON) -c 'import json; design = json.load(open("$(ECO_DESIGN)")); print(*$(1))')

eco-synth: $(ECO_SYNTH_NETLIST)

# the synthesis below defines this netlist's own rule
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(call eco_design,design["files"])"
endif

# The start is the signed-off database of the frozen design, and its
# synthesized netlist the reference. Each is built only where it is missing,
# so that the ECO never remakes the frozen design.
ECO_START_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC ?= $(FLOW_RESULTS)/6_final.sdc
ECO_START = $(if $(wildcard $(ECO_START_ODB)),$(ECO_START_ODB),eco)
ECO_REFERENCE = $(if $(wildcard $(SYNTH_NETLIST)),,synth)

# connections of the start, the frozen and the changed netlist
ECO_DUMP = DUMP_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" DUMP_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" DUMP_TOP=$(TOP) \
  $(PNR_SCRIPT) eco/dump_netlist.tcl

$(ECO_DIR)/start.tsv: $(ECO_START) eco/dump_netlist.tcl
	mkdir -p $(ECO_DIR)
	DUMP_ODB=$(ECO_START_ODB) DUMP_FILE=$@ $(PNR_SCRIPT) eco/dump_netlist.tcl > $(ECO_DIR)/start.log

$(ECO_DIR)/frozen.tsv: $(ECO_REFERENCE) eco/dump_netlist.tcl
	mkdir -p $(ECO_DIR)
	DUMP_NETLIST=$(SYNTH_NETLIST) DUMP_FILE=$@ $(ECO_DUMP) > $(ECO_DIR)/frozen.log

$(ECO_DIR)/changed.tsv: $(ECO_SYNTH_NETLIST) eco/dump_netlist.tcl
	DUMP_NETLIST=$(ECO_SYNTH_NETLIST) DUMP_FILE=$@ $(ECO_DUMP) > $(ECO_DIR)/changed.log

# the changed endpoints and their cones, as an edit list for the database;
# the frozen netlist against the start checks the comparison itself
ECO_EDITS := $(ECO_DIR)/edits.tcl
ECO_CONES := $(ECO_DIR)/cones.txt

eco-cones: $(ECO_EDITS)

$(ECO_EDITS): $(ECO_DIR)/start.tsv $(ECO_DIR)/changed.tsv $(ECO_DIR)/frozen.tsv eco/cones.py
	$(ECO_PYTHON) eco/cones.py --layout $(ECO_DIR)/start.tsv --new $(ECO_DIR)/changed.tsv \
	  --reference $(ECO_DIR)/frozen.tsv --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --constant scan_en=0 --ignore-port 'scan_out*' --edits $@ --report $(ECO_CONES)

# the comparison on a bad case that it must reject: the changed netlist
# taken for the frozen one
eco-cones-bad: $(ECO_DIR)/start.tsv $(ECO_DIR)/changed.tsv eco/cones.py
	mkdir -p $(ECO_DIR)/cones_bad
	! $(ECO_PYTHON) eco/cones.py --layout $(ECO_DIR)/start.tsv --new $(ECO_DIR)/changed.tsv \
	  --reference $(ECO_DIR)/changed.tsv --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --constant scan_en=0 --ignore-port 'scan_out*' --edits $(ECO_DIR)/cones_bad/edits.tcl \
	  --report $(ECO_DIR)/cones_bad/cones.txt

# The layout steps run in the stock flow's environment in build/eco/flow,
# each from the database of the step before, so that a rerun starts at the
# step whose input or script changed.
ECO_WORK := $(abspath $(ECO_DIR)/flow)
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(TOP)/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/$(TOP)/base
ECO_THREADS ?= 4
# more variables for the stock flow, as VARIABLE=VALUE words
ECO_FLOW_OPTIONS ?=
ECO_ORFS = mkdir -p $(ECO_WORK) && cd $(ECO_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(ECO_THREADS) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  $(FLOW_CORNERS) $(ECO_FLOW_OPTIONS)

# step NAME of eco/NAME.tcl into the database of the target; the seconds it
# took go beside its log
define eco_step
	mkdir -p $(ECO_LOGS)
	start=$$(date +%s); \
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(1) \
	  ECO_INPUT_ODB=$(abspath $(3)) ECO_OUTPUT_ODB=$(abspath $@) \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_CELLS=$(ECO_RESULTS)/eco_1_patch.cells \
	  ECO_NETS=$(ECO_RESULTS)/eco_1_patch.nets > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(ECO_LOGS)/$(1).seconds
endef

$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_START) $(ECO_EDITS) eco/patch.tcl
	$(call eco_step,eco_1_patch,eco/patch.tcl,$(ECO_START_ODB))

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_patch.odb eco/place.tcl
	$(call eco_step,eco_2_place,eco/place.tcl,$<)

$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_2_place.odb eco/route.tcl
	$(call eco_step,eco_3_route,eco/route.tcl,$<)

$(ECO_RESULTS)/eco_4_fill.odb: $(ECO_RESULTS)/eco_3_route.odb eco/fill.tcl
	$(call eco_step,eco_4_fill,eco/fill.tcl,$<)

# Timing and hold repair is the frozen flow's own ECO round, with its
# margins and extraction. It works in place on 6_1_fill, and leaves it alone
# where nothing misses.
$(ECO_RESULTS)/eco_5_repair.odb: $(ECO_RESULTS)/eco_4_fill.odb $(ECO_START) flow/eco.tcl flow/repair.tcl
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_step,eco_5_repair,flow/eco.tcl,$<)
	cp $(ECO_RESULTS)/6_1_fill.odb $@

# final database, DEF, netlist and SPEF by the stock final report, and the
# GDS by the stock merge
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_5_repair.odb
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_final.sdc
	start=$$(date +%s); \
	$(ECO_ORFS) do-6_report > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(ECO_LOGS)/eco_6_final.seconds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	start=$$(date +%s); \
	$(ECO_ORFS) do-gds > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(ECO_LOGS)/eco_7_gds.seconds

eco-layout: $(ECO_RESULTS)/6_final.gds

# sign-off of the ECO, which make signoff runs after the frozen design's
eco-signoff: eco-layout
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The project's own checks on the final netlists of both designs: the scan
# flush through every chain, and the four-state reset check of each RTL with
# its synthesized netlist. The ECO keeps the frozen chains.
.PHONY: own-checks

own-checks: eco eco-layout
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v \
	  CHECKS_BUILD=build/checks/frozen
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=build/checks/frozen
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	  CHECKS_BUILD=$(ECO_DIR)/checks
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO_SYNTH_NETLIST) \
	  RTL_FILES="$(call eco_design,design["files"])" CHECKS_BUILD=$(ECO_DIR)/checks

# For the run record: instances changed by class, the TLB lookup's setup
# slack at SS, and setup and hold at SS and FF, before and after, in the
# flow's view (its extraction, one corner a session).
ECO_REPORT := $(ECO_DIR)/report
ECO_REPORT_CORNERS := SS FF

$(ECO_DIR)/final.tsv: $(ECO_RESULTS)/6_final.odb eco/dump_netlist.tcl
	DUMP_ODB=$< DUMP_FILE=$@ $(PNR_SCRIPT) eco/dump_netlist.tcl > $(ECO_DIR)/final.log

$(ECO_REPORT)/before_%.txt: $(ECO_START)
	mkdir -p $(ECO_REPORT)
	REPORT_CORNER=$* REPORT_LIBS="$(call flow_corner_libs,$*)" REPORT_ODB=$(ECO_START_ODB) \
	  REPORT_SDC=$(abspath $(FLOW_SDC)) REPORT_PARASITICS=extract REPORT_FILE=$(abspath $@) \
	  PLATFORM_DIR=$(ASAP7_DIR) FLOW_DIR=$(abspath flow) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(PNR_SCRIPT) scripts/clock_report.tcl > $(ECO_REPORT)/before_$*.log

$(ECO_REPORT)/after_%.txt: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_REPORT)
	REPORT_CORNER=$* REPORT_LIBS="$(call flow_corner_libs,$*)" REPORT_ODB=$< \
	  REPORT_SDC=$(abspath $(FLOW_SDC)) REPORT_PARASITICS=extract REPORT_FILE=$(abspath $@) \
	  PLATFORM_DIR=$(ASAP7_DIR) FLOW_DIR=$(abspath flow) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(PNR_SCRIPT) scripts/clock_report.tcl > $(ECO_REPORT)/after_$*.log

$(ECO_REPORT)/tlb_before.txt: $(ECO_START)
	mkdir -p $(ECO_REPORT)
	REPORT_LIBS="$(call flow_corner_libs,SS)" REPORT_ODB=$(ECO_START_ODB) \
	  REPORT_SDC=$(abspath $(SDC_FUNC)) REPORT_SPEF=$(abspath $(ECO_REPORT)/tlb_before.spef) \
	  FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(ASAP7_DIR) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(PNR_SCRIPT) scripts/tlb_path.tcl > $@
	rm -f $(ECO_REPORT)/tlb_before.spef

$(ECO_REPORT)/tlb_after.txt: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_REPORT)
	REPORT_LIBS="$(call flow_corner_libs,SS)" REPORT_ODB=$< \
	  REPORT_SDC=$(abspath $(SDC_FUNC)) REPORT_SPEF=$(abspath $(ECO_REPORT)/tlb_after.spef) \
	  FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(ASAP7_DIR) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(PNR_SCRIPT) scripts/tlb_path.tcl > $@
	rm -f $(ECO_REPORT)/tlb_after.spef

ECO_STEPS := eco_1_patch eco_2_place eco_3_route eco_4_fill eco_5_repair eco_6_final eco_7_gds

eco-report: eco-layout $(ECO_DIR)/start.tsv $(ECO_DIR)/final.tsv $(ECO_REPORT)/tlb_before.txt $(ECO_REPORT)/tlb_after.txt \
  $(foreach corner,$(ECO_REPORT_CORNERS),$(ECO_REPORT)/before_$(corner).txt $(ECO_REPORT)/after_$(corner).txt)
	@$(ECO_PYTHON) eco/changes.py --start $(ECO_DIR)/start.tsv --final $(ECO_DIR)/final.tsv --cones $(ECO_CONES)
	@echo "TLB lookup at SS, before: $$(grep '^tlb ' $(ECO_REPORT)/tlb_before.txt | tr '\n' ' ')"
	@echo "TLB lookup at SS, after:  $$(grep '^tlb ' $(ECO_REPORT)/tlb_after.txt | tr '\n' ' ')"
	@for corner in $(ECO_REPORT_CORNERS); do \
	  for side in before after; do \
	    echo "$$side $$(grep -o 'setup WNS.*' $(ECO_REPORT)/$${side}_$$corner.txt | head -1) ($$corner)"; \
	  done; \
	done
	@echo "router: $$(grep -h 'Number of violations' $(ECO_LOGS)/eco_3_route.log | tail -1)" \
	  "$$(grep -h 'Number of violations' $(ECO_LOGS)/eco_5_repair.log | tail -1)"
	@for step in $(ECO_STEPS); do \
	  echo "$$step: $$(cat $(ECO_LOGS)/$$step.seconds 2>/dev/null || echo '-') s"; \
	done
