SHELL := bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c

TOP := kladno_ces
design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(*$(1))')
RTL_FILES := $(call design,design["files"])
BENCH_TOP := $(call design,[design["bench"]["top"]])
BENCH_FILES := $(call design,design["bench"]["files"])
BENCH_PLUSARGS := $(call design,design["bench"]["plusargs"][:1])
MACRO_MODELS := $(sort $(wildcard rtl/models/*.sv))

SDC_FUNC := constraints/kladno_ces_func.sdc
SDC_SHIFT := constraints/kladno_ces_shift.sdc
SIGNOFF_CONFIG := signoff/kladno_ces.toml

# synthesis; CHUNK_BUF_DEPTH left empty keeps the default of the RTL
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = $(SYNTH_DIR)/$(TOP).sdc
CHUNK_BUF_DEPTH ?=
SYNTH_PARAMETERS = $(if $(CHUNK_BUF_DEPTH),CHUNK_BUF_DEPTH=$(CHUNK_BUF_DEPTH))
DEPTHS := 2 3 4 5 6

# equivalence of a netlist with the RTL (make equivalence, in tools/tools.mk)
EQUIV_DIR := build/equivalence
EQUIV_BUDGET_S ?= 3600
EQUIV_INPUT ?= $(SYNTH_NETLIST)

SEED ?= 1

.DEFAULT_GOAL := help

include tools/tools.mk

# floorplan, place, cts, route, final, views (GDS, LEF, Liberty, netlist,
# SPEF, SDC), signoff and ci come from flow/flow.mk
LAYOUT_STEPS := floorplan place cts route final views signoff
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
include eco/eco.mk
include grade_1ghz/grade.mk
include grade_1ghz/mend.mk
include revc/revc.mk
include compact/compact.mk
include lp/lp.mk
include deep/deep.mk

# make signoff: the seven designs' layouts one after the other (each takes
# minutes), then the six released designs' whole sign-off runs in two lanes
# side by side, then the deep-queue derivative's alone, then the project's
# own checks on each design. A lane is a comma-separated list of
# configurations run in order, at the lane's thread count (N: before the
# list) or SIGNOFF_LANE_JOBS; scripts/signoff_lanes.sh records each run's
# verdict, time, its own peak memory and the machine's in
# build/signoff/lanes/summary.tsv (build/signoff/lanes/after/summary.tsv for
# the run after the lanes). The three runs with the largest peaks of the
# six (the compact and low-power derivatives' and the frozen design's, about
# 23 to 24 GB each at 7 threads) share the first lane, so that no two of
# them overlap; the second lane's three (19 to 20 GB at 7 threads) run at
# 5 threads beside them. The deep-queue derivative's run peaked at 25.1 GB
# of its own at 12 threads (run deep-t1), so it overlaps none of them: it
# runs after both lanes, at 14 threads. SIGNOFF_ARGS=--release applies the
# release bars.
SIGNOFF_LANE_JOBS ?= 7
SIGNOFF_LANES ?= 7:$(COMPACT_CONFIG),$(LP_CONFIG),$(SIGNOFF_CONFIG) 5:$(ECO_CONFIG),$(GRADE_CONFIG),$(REVC_CONFIG)
SIGNOFF_LANES_AFTER ?= 14:$(DEEP_CONFIG)
SIGNOFF_LANES_OUT := build/signoff/lanes
SIGNOFF_LAYOUTS := eco-layout grade-layout revc-layout compact-layout lp-layout deep-layout
SIGNOFF_OWN_CHECKS := own-checks grade-own-checks revc-own-checks compact-own-checks lp-own-checks deep-own-checks

.PHONY: signoff

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	status=0; \
	scripts/signoff_lanes.sh $(SIGNOFF_LANES_OUT) $(SIGNOFF_LANE_JOBS) "$(SIGNOFF_ARGS)" $(SIGNOFF_LANES) || status=1; \
	scripts/signoff_lanes.sh $(SIGNOFF_LANES_OUT)/after $(SIGNOFF_LANE_JOBS) "$(SIGNOFF_ARGS)" $(SIGNOFF_LANES_AFTER) || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) || status=1; \
	exit $$status

# own checks: scan flush, four-state reset check, protocol models
ifneq ($(wildcard tests/tests.mk),)
include tests/tests.mk
endif
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

.DEFAULT:
	@echo "$(if $(filter $@,$(LAYOUT_STEPS)),$@: flow/flow.mk has no such step yet,no rule to make $@)" >&2
	@exit 1

# the flow points this at its placed DEF
EARLY_INPUT ?= $(SYNTH_NETLIST)

.PHONY: FORCE help synth synth-depths equivalence early check-design validate sim clean ci ci-function ci-early ci-equivalence keep-check keep-check-bad tlb-path

help:
	@echo "synth         netlist, SDC copy and cell count in $(SYNTH_DIR)"
	@echo "synth-depths  cell count for CHUNK_BUF_DEPTH = $(DEPTHS)"
	@echo "equivalence   proof of the synthesized netlist against the RTL"
	@echo "early         constraints of both modes on $(EARLY_INPUT)"
	@echo "check-design  lock and design.json"
	@echo "sim           the bench on the RTL, $(BENCH_PLUSARGS)"
	@echo "$(LAYOUT_STEPS): layout and sign-off, from flow/flow.mk"
	@echo "scan-flush    shift through every chain of the placed netlist (scan-flush-bad: its bad case)"
	@echo "xcheck        four-state reset check of RTL and netlist (xcheck-bad: its bad case)"
	@echo "eco-layout    revision B as an ECO on the frozen design's routed database (eco-report: its figures)"
	@echo "revc-layout   revision C in metal on the 1 GHz grade's routed database (revc-timing, revc-classes: its timing)"
	@echo "compact-layout the compact derivative: revision C at 850 MHz in the compact outline (compact-place-check, compact-classes)"
	@echo "lp-layout     the low-power derivative: the compact derivative with its macro clocks gated (lp-place-check, lp-classes)"
	@echo "deep-layout   the deep-queue derivative: the low-power derivative with 256-entry queues in its own outline (deep-place-check, deep-band)"
	@echo "views         the ECO's hand-off views in build/views (views-check: their check; views-frozen)"
	@echo "figures       cell count, utilisation and SLVT share of the final netlist"
	@echo "model         the protocol models, outside CI"
	@echo "ci            the test command of continuous integration"

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# A checkout is laid anew with fresh dates, so synthesis follows the content
# of its inputs: the digest file changes only when an input's content does.
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/synth_timing.tcl
SYNTH_DIGEST = $(SYNTH_DIR)/inputs.sha256

$(SYNTH_DIGEST): FORCE
	mkdir -p $(SYNTH_DIR)
	{ sha256sum $(SYNTH_INPUTS); echo '$(SYNTH_RUN)'; echo '$(SYNTH_TIMING_RUN)'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIGEST)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(SYNTH_TIMING_RUN) > $(SYNTH_DIR)/timing.log
	cat $(SYNTH_DIR)/cell_count.txt
	grep -E '^(port|register|macro) to ' $(SYNTH_DIR)/timing.log

$(SYNTH_SDC): $(SDC_FUNC)
	mkdir -p $(SYNTH_DIR)
	cp $< $@

synth-depths:
	for depth in $(DEPTHS); do \
	  $(MAKE) --no-print-directory synth SYNTH_DIR=build/synth_depth/$$depth CHUNK_BUF_DEPTH=$$depth > /dev/null || exit 1; \
	  echo "CHUNK_BUF_DEPTH $$depth: $$(cat build/synth_depth/$$depth/cell_count.txt)"; \
	done

early: $(EARLY_INPUT) $(SDC_FUNC) $(SDC_SHIFT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

check-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design

validate:
	signoff validate $(SIGNOFF_CONFIG)

sim:
	$(SIM_RUN) --seed $(SEED) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) $(BENCH_PLUSARGS)

# continuous integration: function, coverage and mutants, then the flow through
# placement with its floorplan check, the early constraint check on the placed
# design, and the proof of the placed netlist against the RTL
CI_OUT := build/signoff/ci_function
PLACED_NETLIST := build/flow/3_place.v

CI_STEPS := tools-check ci-function ci-eco-function place-check place-check-bad ci-early ci-equivalence keep-check keep-check-bad scan-flush scan-flush-bad xcheck xcheck-bad

# The 1 GHz grade's steps run beside release 1.0's, each group in order and
# with its own log; the tools check comes first.
CI_GRADE_STEPS := grade-ci-function grade-place-check grade-ci-early grade-ci-equivalence
# revision C's function checks run beside both, and the compact
# derivative's flow through placement with its floorplan check, that check's
# bad case and sign-off's early check beside them
CI_REVC_STEPS := revc-ci-function
CI_COMPACT_STEPS := compact-place-check compact-place-check-bad compact-ci-early
# the low-power derivative's four-state bad cases of the macro enables, its
# flow through placement with the same floorplan check, the gate checks' bad
# cases and sign-off's early check, beside them
CI_LP_STEPS := xcheck-enable-bad lp-place-check lp-gates-bad lp-ci-early
# the deep-queue derivative's function checks with its bench, and its flow
# through placement with its floorplan check, that check's bad case and
# sign-off's early check, in a group of each; both read the derivative's
# generated sources, which are made once before the groups start
CI_DEEP_FUNCTION_STEPS := deep-ci-function
CI_DEEP_STEPS := deep-place-check deep-place-check-bad deep-ci-early
CI_LOGS := build/ci

.PHONY: ci-steps

ci: tools-check
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory deep-source > $(CI_LOGS)/deep_source.log 2>&1
	$(MAKE) --no-print-directory ci-steps CI_RUN_STEPS="$(filter-out tools-check,$(CI_STEPS))" > $(CI_LOGS)/release.log 2>&1 & \
	$(MAKE) --no-print-directory ci-steps CI_RUN_STEPS="$(CI_GRADE_STEPS)" > $(CI_LOGS)/grade.log 2>&1 & \
	$(MAKE) --no-print-directory ci-steps CI_RUN_STEPS="$(CI_REVC_STEPS)" > $(CI_LOGS)/revc.log 2>&1 & \
	$(MAKE) --no-print-directory ci-steps CI_RUN_STEPS="$(CI_COMPACT_STEPS)" > $(CI_LOGS)/compact.log 2>&1 & \
	$(MAKE) --no-print-directory ci-steps CI_RUN_STEPS="$(CI_LP_STEPS)" > $(CI_LOGS)/lp.log 2>&1 & \
	$(MAKE) --no-print-directory ci-steps CI_RUN_STEPS="$(CI_DEEP_FUNCTION_STEPS)" > $(CI_LOGS)/deep_function.log 2>&1 & \
	$(MAKE) --no-print-directory ci-steps CI_RUN_STEPS="$(CI_DEEP_STEPS)" > $(CI_LOGS)/deep.log 2>&1 & \
	wait
	cat $(CI_LOGS)/release.log $(CI_LOGS)/grade.log $(CI_LOGS)/revc.log $(CI_LOGS)/compact.log $(CI_LOGS)/lp.log \
	  $(CI_LOGS)/deep_function.log $(CI_LOGS)/deep.log
	@passed=$$(cat $(CI_LOGS)/*.log | grep -c '^ci step passed: '); \
	failed=$$(cat $(CI_LOGS)/*.log | grep -c '^ci step failed: '); \
	expected=$$(echo $(filter-out tools-check,$(CI_STEPS)) $(CI_GRADE_STEPS) $(CI_REVC_STEPS) $(CI_COMPACT_STEPS) $(CI_LP_STEPS) \
	  $(CI_DEEP_FUNCTION_STEPS) $(CI_DEEP_STEPS) | wc -w); \
	echo "ci: $$((passed + 1)) passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $$expected

ci-steps:
	@for step in $(CI_RUN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "ci step passed: $$step"; \
	  else echo "ci step failed: $$step"; fi; \
	done

ci-function:
	mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT) | tee build/ci_function.log
	! grep -q '^SIGNOFF FAIL' build/ci_function.log


# the same function checks on revision B, the copy with eco/*.patch applied
CI_ECO_OUT := build/signoff/ci_eco_function

.PHONY: ci-eco-function

ci-eco-function: eco-source
	mkdir -p build
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_ECO_OUT) \
	  | tee build/ci_eco_function.log
	! grep -q '^SIGNOFF FAIL' build/ci_eco_function.log

ci-early: place
	mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.def -j $(THREADS) | tee build/ci_early.log
	grep -q '^SIGNOFF PARTIAL' build/ci_early.log

$(PLACED_NETLIST): build/flow/3_place.def
	STAGE_ODB=$(abspath build/flow/results/asap7/$(TOP)/base/3_place.odb) STAGE_NETLIST=$(abspath $@) \
	  $(PNR_SCRIPT) flow/write_netlist.tcl > build/flow/write_netlist.log

# setup slack at SS of the TLB lookup on the final layout, the path that the
# write-permission check lengthens
TLB_PATH_REPORT := build/flow/tlb_path.txt

tlb-path:
	REPORT_LIBS="$(call flow_corner_libs,SS)" REPORT_ODB=$(FLOW_RESULTS)/6_final.odb \
	  REPORT_SDC=$(abspath $(SDC_FUNC)) REPORT_SPEF=$(abspath build/flow/tlb_path.spef) \
	  FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(ASAP7_DIR) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(PNR_SCRIPT) scripts/tlb_path.tcl > $(TLB_PATH_REPORT)
	grep '^tlb ' $(TLB_PATH_REPORT)

# the TLB's write-permission result register, kept for the write check
KEPT_REGISTER := u_tlb.lookup_write_ok_q

keep-check:
	for netlist in $(SYNTH_NETLIST) $(PLACED_NETLIST); do \
	  grep -q '$(KEPT_REGISTER)' $$netlist || { echo "FAIL  $(KEPT_REGISTER) missing from $$netlist"; exit 1; }; \
	  echo "pass  $(KEPT_REGISTER) in $$netlist"; \
	done

keep-check-bad:
	mkdir -p build/keep_check_bad
	grep -v '$(KEPT_REGISTER)' $(SYNTH_NETLIST) > build/keep_check_bad/synth.v
	! $(MAKE) --no-print-directory keep-check SYNTH_NETLIST=build/keep_check_bad/synth.v

ci-equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIV_INPUT=$(PLACED_NETLIST)

clean:
	rm -rf $(SYNTH_DIR) build/synth_depth $(EQUIV_DIR)
