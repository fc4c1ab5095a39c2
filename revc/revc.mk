# Revision C: the read-permission check, taken into the 1 GHz grade's
# signed-off layout as a metal-only change on its spare cells.
REVC := kladno_ces_1ghz_eco
REVC_DIR := build/revc
REVC_DESIGN := $(REVC_DIR)/design.json
REVC_CONFIG := signoff/kladno_ces_1ghz_eco.toml
REVC_PYTHON ?= python3
REVC_PATCHES := eco/tb.patch revc/tb.patch revc/rtl.patch
revc_design = $(shell $(REVC_PYTHON) -c 'import json; design = json.load(open("$(REVC_DESIGN)")); print(*$(1))')

.PHONY: revc-source revc-synth

# The grade's sources and revision B's bench, copied, with the change and
# its bench cases applied in that order.
revc-source: $(REVC_DESIGN)

$(REVC_DESIGN): $(GRADE_SOURCE_DESIGN) eco/source.py $(REVC_PATCHES) revc/plusargs.txt $(shell find tb rtl grade_1ghz/rtl -type f)
	$(REVC_PYTHON) eco/source.py --design $(GRADE_SOURCE_DESIGN) --out $(REVC_DIR) --copy grade_1ghz rtl tb \
	  $(addprefix --patch ,$(REVC_PATCHES))
	$(REVC_PYTHON) -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] += [line.strip() for line in open("revc/plusargs.txt") if line.strip() and not line.startswith("#")]; \
	  json.dump(design, open(path, "w"), indent=2)' $@

# synthesis with the grade's script and constraints, so that register names
# match the grade's layout
REVC_SYNTH_DIR := $(REVC_DIR)/synth
REVC_SYNTH_NETLIST := $(REVC_SYNTH_DIR)/$(TOP).v

revc-synth: $(REVC_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(REVC_SYNTH_DIR))
$(REVC_SYNTH_NETLIST): $(REVC_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVC_SYNTH_DIR) RTL_FILES="$(call revc_design,design["files"])" \
	  SDC_FUNC=$(GRADE_SDC_FUNC)
endif

# The comparison takes a synthesis of revision C in which registers that
# nothing reads may go: the queue's eight code bits that revision C no
# longer reads stay in the layout untouched either way, and the signed-off
# netlist (REVC_SYNTH_NETLIST) keeps them, as its RTL asks. Both are
# syntheses of the same RTL function with the grade's script.
REVC_COMPARE_DIR := $(REVC_DIR)/compare
REVC_COMPARE_NETLIST := $(REVC_COMPARE_DIR)/synth/$(TOP).v
revc_compare_files = $(patsubst $(REVC_DIR)/src/%,$(REVC_COMPARE_DIR)/src/%,$(call revc_design,design["files"]))

ifneq ($(SYNTH_DIR),$(REVC_COMPARE_DIR)/synth)
$(REVC_COMPARE_NETLIST): $(REVC_DESIGN) FORCE
	rm -rf $(REVC_COMPARE_DIR)/src && mkdir -p $(REVC_COMPARE_DIR) && cp -r $(REVC_DIR)/src $(REVC_COMPARE_DIR)/src
	sed -i 's/(\* keep \*) //' $(REVC_COMPARE_DIR)/src/rtl/ces_cpl.sv
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVC_COMPARE_DIR)/synth RTL_FILES="$(revc_compare_files)" \
	  SDC_FUNC=$(GRADE_SDC_FUNC)
endif

# The start is the grade's signed-off database as make grade-layout builds
# it (the grade's layout with the readies' reset in metal); its synthesized
# netlist is the reference of the comparison.
REVC_START_ODB := $(GRADE_MEND_RESULTS)/6_final.odb
REVC_START_DEF := $(GRADE_MEND_RESULTS)/6_final.def
REVC_START_SDC := $(GRADE_MEND_RESULTS)/6_final.sdc
REVC_START = $(if $(wildcard $(REVC_START_ODB)),$(REVC_START_ODB),grade-layout)
REVC_REFERENCE = $(if $(wildcard $(GRADE_MEND_SYNTH_NETLIST)),,grade-mend-synth)

$(REVC_DIR)/start.tsv: $(REVC_START) eco/dump_netlist.tcl
	mkdir -p $(REVC_DIR)
	DUMP_ODB=$(REVC_START_ODB) DUMP_FILE=$@ $(PNR_SCRIPT) eco/dump_netlist.tcl > $(REVC_DIR)/start.log

$(REVC_DIR)/grade.tsv: $(REVC_REFERENCE) eco/dump_netlist.tcl
	mkdir -p $(REVC_DIR)
	DUMP_NETLIST=$(GRADE_MEND_SYNTH_NETLIST) DUMP_FILE=$@ $(ECO_DUMP) > $(REVC_DIR)/grade.log

$(REVC_DIR)/changed.tsv: $(REVC_COMPARE_NETLIST) eco/dump_netlist.tcl
	DUMP_NETLIST=$(REVC_COMPARE_NETLIST) DUMP_FILE=$@ $(ECO_DUMP) > $(REVC_DIR)/changed.log

# The changed endpoints and the gates that mend them, found cone by cone by
# the ECO's comparison (the grade's synthesized netlist against its layout
# checks the comparison itself), then mapped onto the spare cells.
REVC_CONES := $(REVC_DIR)/cones
# The gates of the comparison come in every threshold flavour, so all three
# are read; the mapping onto the spare cells allows only their RVT kinds.
REVC_SPARE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach kind,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
  AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind).lib.gz))

.PHONY: revc-cones revc-spares revc-layout

revc-cones: $(REVC_CONES)/edits.tcl

$(REVC_CONES)/edits.tcl: $(REVC_DIR)/start.tsv $(REVC_DIR)/changed.tsv $(REVC_DIR)/grade.tsv eco/cones.py
	mkdir -p $(REVC_CONES)
	$(REVC_PYTHON) eco/cones.py --layout $(REVC_DIR)/start.tsv --new $(REVC_DIR)/changed.tsv \
	  --reference $(REVC_DIR)/grade.tsv --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --constant scan_en=0 --ignore-port 'scan_out*' --edits $@ --report $(REVC_CONES)/cones.txt \
	  | grep -v ' box spare_'

REVC_SPARES := $(REVC_DIR)/spares

revc-spares: $(REVC_SPARES)/edits.tcl

$(REVC_SPARES)/edits.tcl: $(REVC_CONES)/edits.tcl $(REVC_DIR)/start.tsv $(REVC_DIR)/times.tsv revc/spares.py eco/cones.py
	$(REVC_PYTHON) revc/spares.py --layout $(REVC_DIR)/start.tsv --edits $< --liberty $(REVC_SPARE_LIBS) \
	  --times $(REVC_DIR)/times.tsv --work $(REVC_SPARES) --threads $(THREADS) --out $@ --report $(REVC_SPARES)/spares.txt

# The layout steps run in the stock flow's environment with the grade's
# settings, in build/revc/flow, each from the database of the step before.
REVC_WORK := $(abspath $(REVC_DIR)/flow)
REVC_RESULTS := $(REVC_WORK)/results/asap7/$(TOP)/base
REVC_LOGS := $(REVC_WORK)/logs/asap7/$(TOP)/base
REVC_REPORTS := $(REVC_WORK)/reports/asap7/$(TOP)/base
REVC_THREADS ?= 4
REVC_ORFS = mkdir -p $(REVC_WORK) && cd $(REVC_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(GRADE_FLOW_CONFIG)) \
  WORK_HOME=$(REVC_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(REVC_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(GRADE_SDC_FUNC)) \
  $(FLOW_CORNERS)

# step NAME of revc/NAME.tcl into the database of the target; the seconds it
# took go beside its log
define revc_step
	mkdir -p $(REVC_LOGS) $(REVC_REPORTS)
	start=$$(date +%s); \
	$(REVC_ORFS) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(1) \
	  REVC_INPUT_ODB=$(abspath $(3)) REVC_OUTPUT_ODB=$(abspath $@) \
	  REVC_EDITS=$(abspath $(REVC_SPARES)/edits.tcl) REVC_NETS=$(REVC_RESULTS)/revc_1_patch.nets > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(REVC_LOGS)/$(1).seconds
endef

$(REVC_RESULTS)/revc_1_patch.odb: $(REVC_START) $(REVC_SPARES)/edits.tcl revc/patch.tcl
	$(call revc_step,revc_1_patch,revc/patch.tcl,$(REVC_START_ODB))

$(REVC_RESULTS)/revc_2_route.odb: $(REVC_RESULTS)/revc_1_patch.odb revc/route.tcl
	$(call revc_step,revc_2_route,revc/route.tcl,$<)

.PHONY: revc-patch revc-route
revc-patch: $(REVC_RESULTS)/revc_1_patch.odb
revc-route: $(REVC_RESULTS)/revc_2_route.odb

# The bad cases of revc/route.tcl's two checks: it runs on the patched
# database with a fault set by REVC_ROUTE_FAULT, and must stop at the check
# that the fault is for. drop_wire takes one held net's wire away after the
# route and appends it to a second held net: the check of the held wires
# must find both. short adds a segment of one held net's wiring to a second
# held net after their release: the held wires pass, and the router's check
# of the routed block must report a short. Logs and the check's report go
# to build/revc/route_bad, no database is written, and the router's report
# of the held vias seen twice is deleted.
REVC_ROUTE_BAD := $(abspath $(REVC_DIR)/route_bad)
REVC_ROUTE_BAD_INPUT = $(if $(wildcard $(REVC_RESULTS)/revc_1_patch.odb),,revc-patch)

.PHONY: revc-route-bad

# $(1): the fault
define revc_route_bad_run
	$(REVC_ORFS) run RUN_SCRIPT=$(abspath revc/route.tcl) RUN_LOG_NAME_STEM=route \
	  LOG_DIR=$(REVC_ROUTE_BAD)/$(1) REPORTS_DIR=$(REVC_ROUTE_BAD)/$(1) REVC_ROUTE_FAULT=$(1) \
	  REVC_INPUT_ODB=$(REVC_RESULTS)/revc_1_patch.odb REVC_OUTPUT_ODB=$(REVC_ROUTE_BAD)/$(1)/route.odb \
	  REVC_NETS=$(REVC_RESULTS)/revc_1_patch.nets > /dev/null
endef

revc-route-bad: $(REVC_ROUTE_BAD_INPUT)
	rm -rf $(REVC_ROUTE_BAD)
	mkdir -p $(REVC_ROUTE_BAD)
	if $(call revc_route_bad_run,drop_wire); then \
	  echo "revc-route-bad: the route with a held net's wire taken away passed"; exit 1; fi
	grep -H '^REVC: \|REVC: .* held nets have other wires' $(REVC_ROUTE_BAD)/drop_wire/route.log
	grep -q 'REVC: 2 held nets have other wires after the route' $(REVC_ROUTE_BAD)/drop_wire/route.log
	test ! -e $(REVC_ROUTE_BAD)/drop_wire/route.odb
	if $(call revc_route_bad_run,short); then \
	  echo "revc-route-bad: the route with a planted short passed"; exit 1; fi
	grep -H '^REVC: \|REVC: the router.s check finds violations' $(REVC_ROUTE_BAD)/short/route.log
	grep -q '^REVC: [0-9]* held nets released with their own wires' $(REVC_ROUTE_BAD)/short/route.log
	grep -q "REVC: the router's check finds violations on the routed block" $(REVC_ROUTE_BAD)/short/route.log
	grep -A 2 '^violation type: Short$$' $(REVC_ROUTE_BAD)/short/revc_route_check.rpt
	test ! -e $(REVC_ROUTE_BAD)/short/route.odb
	rm -f $(REVC_ROUTE_BAD)/*/revc_route_drc.rpt
	@echo "revc-route-bad: each check of revc/route.tcl fails on its bad case"


# final database, DEF, netlist and SPEF by the stock final report with the
# grade's settings, and the GDS by the stock merge
$(REVC_RESULTS)/6_final.odb: $(REVC_RESULTS)/revc_2_route.odb
	cp $< $(REVC_RESULTS)/6_1_fill.odb
	cp $(REVC_START_SDC) $(REVC_RESULTS)/6_1_fill.sdc
	cp $(REVC_START_SDC) $(REVC_RESULTS)/6_final.sdc
	start=$$(date +%s); \
	$(REVC_ORFS) do-6_report > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(REVC_LOGS)/revc_3_final.seconds

$(REVC_RESULTS)/6_final.gds: $(REVC_RESULTS)/6_final.odb
	start=$$(date +%s); \
	$(REVC_ORFS) do-gds > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(REVC_LOGS)/revc_4_gds.seconds

# the signed-off netlist is built with the layout, which compares with the
# other synthesis
revc-layout: revc-source revc-synth $(REVC_RESULTS)/6_final.gds

# arrival and required times of the grade's final layout at SS, by which
# revc/spares.py maps each patch for time
$(REVC_DIR)/times.tsv: $(REVC_START) revc/arrivals.tcl
	cd $(GRADE_MEND_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(GRADE_FLOW_CONFIG)) WORK_HOME=$(GRADE_MEND_WORK) OPENROAD_EXE=$(PNR_EXE) \
	  NUM_CORES=$(REVC_THREADS) SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH_NETLIST)) \
	  SDC_FILE=$(abspath $(GRADE_SDC_FUNC)) $(FLOW_CORNERS) \
	  run RUN_SCRIPT=$(abspath revc/arrivals.tcl) RUN_LOG_NAME_STEM=revc_arrivals REVC_TIMES=$(abspath $@) > /dev/null

# Timing of the grade's layout (before) and of revision C's (after) as
# sign-off times it: one corner a session, parasitics extracted at that
# session. The layout step fails where setup at SS or hold at FF misses.
REVC_TIMING := $(REVC_DIR)/timing
REVC_CORNERS := SS TT FF

.PHONY: revc-timing revc-classes revc-correlation revc-correlation-bad

define revc_corner_report
	mkdir -p $(REVC_TIMING)
	REPORT_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" REPORT_DEF=$(4) \
	  REPORT_SPEF=$(abspath $(REVC_TIMING)/$(1)_$(2).spef) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(VIEWS_TIMING_EXE) -no_init -no_splash -threads $(REVC_THREADS) -exit revc/extract.tcl > $(REVC_TIMING)/$(1)_$(2)_extract.log
	REPORT_CORNER=$(2) REPORT_LIBS="$(call flow_corner_libs,$(2))" REPORT_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	  REPORT_DEF=$(4) REPORT_SPEF=$(abspath $(REVC_TIMING)/$(1)_$(2).spef) \
	  REPORT_SDC=$(abspath $(GRADE_SDC_FUNC)) REPORT_FILE=$(abspath $@) \
	  REPORT_ENDPOINTS=$(abspath $(REVC_TIMING)/$(1)_$(2).endpoints) \
	  $(VIEWS_TIMING_EXE) -no_init -no_splash -threads $(REVC_THREADS) -exit revc/timing.tcl > $(REVC_TIMING)/$(1)_$(2).log
	rm -f $(REVC_TIMING)/$(1)_$(2).spef
endef

$(REVC_TIMING)/before_%.txt: $(REVC_START) revc/extract.tcl revc/timing.tcl
	$(call revc_corner_report,before,$*,$(REVC_START_ODB),$(REVC_START_DEF))

$(REVC_TIMING)/after_%.txt: $(REVC_RESULTS)/6_final.odb revc/extract.tcl revc/timing.tcl
	$(call revc_corner_report,after,$*,$(REVC_RESULTS)/6_final.odb,$(REVC_RESULTS)/6_final.def)

revc-timing: $(foreach side,before after,$(foreach corner,$(REVC_CORNERS),$(REVC_TIMING)/$(side)_$(corner).txt))
	@for side in before after; do for corner in $(REVC_CORNERS); do \
	  echo "$$side $$corner: $$(grep -h '^summary' $(REVC_TIMING)/$${side}_$$corner.txt)"; done; done
	@$(REVC_PYTHON) -c 'import sys; \
	  ends = {(side, name): float(value) for line in open("$(REVC_TIMING)/after_SS.endpoints") for side, name, value in [line.split("\t")] if side == "max"}; \
	  ends.update({(side, name): float(value) for line in open("$(REVC_TIMING)/after_FF.endpoints") for side, name, value in [line.split("\t")] if side == "min"}); \
	  setup = min(v for (s, _), v in ends.items() if s == "max"); hold = min(v for (s, _), v in ends.items() if s == "min"); \
	  print(f"revision C, flow timing: setup at SS {setup * 1000:+.1f} ps, hold at FF {hold * 1000:+.1f} ps"); \
	  sys.exit(1 if setup < 0 or hold < 0 else 0)'

# worst setup and hold slack by group of endpoints, before and after
revc-classes: revc-timing
	$(REVC_PYTHON) revc/classes.py --folder $(REVC_TIMING)

# the flow's slack on the MMU input pin registers against sign-off's, at SS
# (setup) and FF (hold), after make revc-signoff; within 2 ps
REVC_SIGNOFF_TIMING := build/signoff/$(REVC)/timing/func
REVC_MMU_PINS := u_tlb\.(rsp_pin_q|rsp_pin_valid_q|req_ready_pin_q)

revc-correlation: $(REVC_TIMING)/after_SS.txt $(REVC_TIMING)/after_FF.txt
	$(FLOW_PYTHON) scripts/slack_correlation.py --side max --match '$(REVC_MMU_PINS)' --bound 2 \
	  --flow $(REVC_TIMING)/after_SS.endpoints --signoff $(REVC_SIGNOFF_TIMING)/SS/sta.tsv
	$(FLOW_PYTHON) scripts/slack_correlation.py --side min --match '$(REVC_MMU_PINS)' --bound 2 \
	  --flow $(REVC_TIMING)/after_FF.endpoints --signoff $(REVC_SIGNOFF_TIMING)/FF/sta.tsv

# its bad case: the FF slack against sign-off's SS slack must fail the bound
revc-correlation-bad: $(REVC_TIMING)/after_FF.txt
	! $(FLOW_PYTHON) scripts/slack_correlation.py --side min --match '$(REVC_MMU_PINS)' --bound 2 \
	  --flow $(REVC_TIMING)/after_FF.endpoints --signoff $(REVC_SIGNOFF_TIMING)/SS/sta.tsv

# the whole sign-off of revision C; its [frozen] start is the grade's final
# layout
.PHONY: revc-signoff revc-own-checks revc-ci-function revc-views revc-views-check revc-figures

revc-signoff: revc-layout grade-layout
	signoff run $(REVC_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The project's own checks on revision C: the scan flush through every chain
# of the final netlist, and the four-state reset check of its RTL and its
# synthesized netlist.
revc-own-checks: revc-layout
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(REVC_RESULTS)/6_final.v \
	  SCAN_REPORT=$(GRADE_REPORTS)/scan_chains.txt CHECKS_BUILD=$(REVC_DIR)/checks
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(REVC_SYNTH_NETLIST) \
	  RTL_FILES="$(call revc_design,design["files"])" CHECKS_BUILD=$(REVC_DIR)/checks

# continuous integration of revision C: its function checks
revc-ci-function: revc-source
	mkdir -p $(REVC_DIR)
	signoff run $(REVC_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci_revc_function | tee $(REVC_DIR)/ci_function.log
	! grep -q '^SIGNOFF FAIL' $(REVC_DIR)/ci_function.log

# hand-off views of revision C in build/views/revc, by the same rules as the
# grade's; make views and make views-check take them in too
REVC_VIEWS_DIR := build/views/revc
REVC_VIEWS = VIEWS_LAYOUT=revc-layout VIEWS_RESULTS=$(REVC_RESULTS) VIEWS_DIR=$(REVC_VIEWS_DIR) \
  FLOW_SDC=$(GRADE_SDC_FUNC) VIEWS_SIGNOFF_REPORT=build/signoff/$(REVC)/report.json GRADE_VIEWS_NESTED=1

revc-views:
	$(MAKE) --no-print-directory views $(REVC_VIEWS)

revc-views-check:
	$(MAKE) --no-print-directory views-check $(REVC_VIEWS)

ifndef GRADE_VIEWS_NESTED
views: revc-views
views-check: revc-views-check
endif

# final-netlist figures of revision C, spare cells apart
revc-figures:
	$(FLOW_PYTHON) scripts/floorplan_figures.py --def $(REVC_RESULTS)/6_final.def --config flow/config.mk

# revision C's routed block, for the README
runs/kladno_ces_1ghz_eco.png: $(REVC_RESULTS)/6_final.odb flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(REVC_RESULTS)/6_final.def \
	  FLOW_PICTURE_PNG=$(abspath $@) FLOW_PICTURE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION) \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(REVC_THREADS) flow/final_picture.tcl > $(REVC_LOGS)/final_picture.log
	ls -l $@

# For the run record: the spares used and left, the layers of the nets
# routed again, and the timing before and after
.PHONY: revc-report

revc-report: revc-layout revc-timing revc-classes
	cat $(REVC_SPARES)/spares.txt | sed -n '/^used/,$$p'
	$(REVC_PYTHON) revc/wiring.py --def $(REVC_RESULTS)/6_final.def --nets $(REVC_RESULTS)/revc_1_patch.nets
	@for step in revc_1_patch revc_2_route revc_3_final revc_4_gds; do \
	  echo "$$step: $$(cat $(REVC_LOGS)/$$step.seconds 2>/dev/null || echo '-') s"; \
	done
