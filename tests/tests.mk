CHECKS_BUILD ?= build/checks
CHECK_TIMEOUT ?= 600
CHECK_PYTHON ?= python3

# The kit's cell models are read where they lie; empty.v declares the tap
# cells, which have no pins. The models cover the RVT cells alone, so each
# netlist is simulated from a copy whose LVT and SLVT cells name their RVT
# twins.
GATE_MODEL_DIR = $(ASAP7_DIR)/verilog/stdcell
GATE_MODELS = $(sort $(wildcard $(GATE_MODEL_DIR)/asap7sc7p5t_*.v)) $(GATE_MODEL_DIR)/empty.v

flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

.PHONY: scan-flush scan-flush-bad xcheck xcheck-bad

# scan flush on the placed netlist, or on a later one:
# make scan-flush SCAN_NETLIST=... SCAN_REPORT=...
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(or $(FLOW_REPORTS),build/flow/reports/asap7/$(TOP)/base)/scan_chains.txt
SCAN_OUT = $(CHECKS_BUILD)/scan_flush
SCAN_BAD_CHAIN := 5

scan-flush scan-flush-bad: BENCH_TOP := scan_flush_tb

# $(1): netlist, $(2): folder of the run
define scan_flush_run
$(CHECK_PYTHON) scripts/scan_flush.py --netlist $(1) --report $(SCAN_REPORT) --models $(GATE_MODELS) \
  --chains $(call flow_setting,SCAN_CHAINS) --longest $(call flow_setting,SCAN_CHAIN_MAX) \
  --out $(2) --timeout $(CHECK_TIMEOUT) \
  --simulate "$(GATE_SIM) $(GATE_MODELS) $(MACRO_MODELS) $(2)/netlist.v $(2)/scan_chains_pkg.sv tests/scan_flush_tb.sv"
endef

# The netlist is not a prerequisite: the flow that writes it is run on its own.
scan-flush:
	mkdir -p $(CHECKS_BUILD)
	$(call scan_flush_run,$(SCAN_NETLIST),$(SCAN_OUT)) | tee $(CHECKS_BUILD)/scan_flush.log

# each fault must fail its own chain and no other
scan-flush-bad:
	mkdir -p $(SCAN_OUT)_bad
	for fault in enable bypass; do \
	  $(CHECK_PYTHON) tests/cases/scan_flush_bad/break_chain.py --netlist $(SCAN_NETLIST) --models $(GATE_MODELS) \
	    --fault $$fault --chain $(SCAN_BAD_CHAIN) --out $(SCAN_OUT)_bad/$$fault.v || exit 1; \
	  if $(call scan_flush_run,$(SCAN_OUT)_bad/$$fault.v,$(SCAN_OUT)_bad/$$fault) > $(SCAN_OUT)_bad/$$fault.log; then \
	    echo "scan-flush-bad: the $$fault fault passed the scan flush"; exit 1; \
	  fi; \
	  grep '^FAIL  chain' $(SCAN_OUT)_bad/$$fault.log | tee $(SCAN_OUT)_bad/$$fault.failed; \
	  grep -q '^FAIL  chain  *$(SCAN_BAD_CHAIN) ' $(SCAN_OUT)_bad/$$fault.failed || exit 1; \
	  ! grep -v '^FAIL  chain  *$(SCAN_BAD_CHAIN) ' $(SCAN_OUT)_bad/$$fault.failed || exit 1; \
	  tail -n 1 $(SCAN_OUT)_bad/$$fault.log; \
	done
	@echo "scan-flush-bad: both faults fail chain $(SCAN_BAD_CHAIN) alone"

# four-state reset check on the RTL and on the synthesized netlist, which is
# not a prerequisite either: make synth writes it
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_OUT = $(CHECKS_BUILD)/xcheck
XCHECK_BENCH := tests/xcheck_tb.sv

# the bad case: the RTL with the reset of the fault port's valid removed
XCHECK_BAD_FILE := rtl/ces_cpl.sv
XCHECK_BAD_EDIT := /^ *flt_valid <= 1.b0;$$/d
XCHECK_BAD_OUTPUT := flt_valid

xcheck xcheck-bad: BENCH_TOP := xcheck_tb

# Revision C and the designs that take its RTL check read permission, and
# their package names fault code 4: the bench then expects its read-denied
# page to fault with code 4 (+read_check); on other designs the page is
# copied like any other.
XCHECK_READ_CHECK ?= $(if $(shell grep -l 'FAULT_SRC_READ' $(RTL_FILES) 2>/dev/null),+read_check)

# $(1): folder of the logs, $(2): RTL files, $(3): further runs
define xcheck_run
$(CHECK_PYTHON) scripts/bench_run.py --tag xcheck --out $(1) --timeout $(CHECK_TIMEOUT) \
  --require $(2) $(CELL_MODELS) \
  --run "rtl=$(SIM_RUN) $(CELL_MODELS) $(MACRO_MODELS) $(2) $(XCHECK_BENCH) $(XCHECK_READ_CHECK)" $(3)
endef

xcheck:
	mkdir -p $(XCHECK_OUT)
	test ! -f $(XCHECK_NETLIST) || $(CHECK_PYTHON) scripts/gate_netlist.py --netlist $(XCHECK_NETLIST) \
	  --models $(GATE_MODELS) --out $(XCHECK_OUT)/netlist.v
	$(call xcheck_run,$(XCHECK_OUT),$(RTL_FILES),--require $(XCHECK_NETLIST) \
	  --run "netlist=$(GATE_SIM) +define+XCHECK_NETLIST $(GATE_MODELS) $(MACRO_MODELS) $(XCHECK_OUT)/netlist.v $(XCHECK_BENCH) $(XCHECK_READ_CHECK)") \
	  | tee $(CHECKS_BUILD)/xcheck.log

# the check must fail on the edited output and on nothing else
xcheck-bad:
	rm -rf $(XCHECK_OUT)_bad
	mkdir -p $(XCHECK_OUT)_bad
	cp --parents $(RTL_FILES) $(XCHECK_OUT)_bad/
	sed -i -e '$(XCHECK_BAD_EDIT)' $(XCHECK_OUT)_bad/$(XCHECK_BAD_FILE)
	! cmp -s $(XCHECK_BAD_FILE) $(XCHECK_OUT)_bad/$(XCHECK_BAD_FILE)
	if $(call xcheck_run,$(XCHECK_OUT)_bad,$(addprefix $(XCHECK_OUT)_bad/,$(RTL_FILES))) > $(XCHECK_OUT)_bad/xcheck.log; then \
	  echo "xcheck-bad: the RTL without the reset of $(XCHECK_BAD_OUTPUT) passed"; exit 1; \
	fi
	grep '^FAIL' $(XCHECK_OUT)_bad/xcheck.log | tee $(XCHECK_OUT)_bad/failed.txt
	grep -q '^FAIL  rtl $(XCHECK_BAD_OUTPUT): ' $(XCHECK_OUT)_bad/failed.txt
	! grep -v '^FAIL  rtl $(XCHECK_BAD_OUTPUT): ' $(XCHECK_OUT)_bad/failed.txt
	tail -n 1 $(XCHECK_OUT)_bad/xcheck.log
	@echo "xcheck-bad: the check fails on $(XCHECK_BAD_OUTPUT) alone"

.PHONY: xcheck-enable-bad

# The bad cases of the macro enables, on copies of the low-power
# derivative's sources, whose wrappers gate each macro clock pin with the
# macro's enable and assert that each gated edge outside scan shift is an
# access:
# - enable: the reset of the queue loader's valid removed in ces_dq.sv. It
#   drives the semaphore macros' enable, which is then unknown through reset
#   and at the first edge after it, so that the wrapper's assertion fails on
#   the unknown clock edge as well.
# - gate: the queue macros' clock gates enabled always. The enables stay
#   known; the wrapper's assertion fails.
# Each case must give its required line, and no FAIL line that its allowed
# pattern does not match (poppy exits non-zero after a failed assertion).
XCHECK_ENABLE_BAD_OUT = $(XCHECK_OUT)_enable_bad
XCHECK_ENABLE_BAD_FILE_enable = $(LP_DIR)/src/rtl/ces_dq.sv
XCHECK_ENABLE_BAD_EDIT_enable := /^ *load_valid_q <= 1.b0;$$/d
XCHECK_ENABLE_BAD_REQUIRED_enable := ^FAIL  rtl enable u_sem_ram\.ce:
XCHECK_ENABLE_BAD_ALLOWED_enable := ^FAIL  rtl( enable u_sem_ram\.ce|: assertion xcheck_tb\.dut\.u_cpl\.gen_sem\[[01]\]\.u_sem_ram\.macro_clock_on_access|: exit status)
XCHECK_ENABLE_BAD_FILE_gate = $(LP_DIR)/src/rtl/ces_sram_dq.sv
XCHECK_ENABLE_BAD_EDIT_gate := s/^\( *\.enable *\)(ce),$$/\1(1'b1),/
XCHECK_ENABLE_BAD_REQUIRED_gate := ^FAIL  rtl: assertion xcheck_tb\.dut\.u_dq\.gen_queue\[[0-7]\]\.u_dq_ram\.macro_clock_on_access
XCHECK_ENABLE_BAD_ALLOWED_gate := ^FAIL  rtl(: assertion xcheck_tb\.dut\.u_dq\.gen_queue\[[0-7]\]\.u_dq_ram\.macro_clock_on_access|: exit status)

xcheck-enable-bad: BENCH_TOP := xcheck_tb
xcheck-enable-bad: XCHECK_READ_CHECK = $(if $(shell grep -l 'FAULT_SRC_READ' $(LP_RTL_FILES) 2>/dev/null),+read_check)

xcheck-enable-bad: lp-source
	rm -rf $(XCHECK_ENABLE_BAD_OUT)
	$(call xcheck_enable_bad_case,enable)
	$(call xcheck_enable_bad_case,gate)
	@echo "xcheck-enable-bad: each case fails on its own items alone"

# $(1): the case
define xcheck_enable_bad_case
mkdir -p $(XCHECK_ENABLE_BAD_OUT)/$(1)
cp --parents $(LP_RTL_FILES) $(XCHECK_ENABLE_BAD_OUT)/$(1)/
sed -i -e "$(XCHECK_ENABLE_BAD_EDIT_$(1))" $(XCHECK_ENABLE_BAD_OUT)/$(1)/$(XCHECK_ENABLE_BAD_FILE_$(1))
! cmp -s $(XCHECK_ENABLE_BAD_FILE_$(1)) $(XCHECK_ENABLE_BAD_OUT)/$(1)/$(XCHECK_ENABLE_BAD_FILE_$(1))
if $(call xcheck_run,$(XCHECK_ENABLE_BAD_OUT)/$(1),$(addprefix $(XCHECK_ENABLE_BAD_OUT)/$(1)/,$(LP_RTL_FILES))) \
  > $(XCHECK_ENABLE_BAD_OUT)/$(1)/xcheck.log; then \
  echo "xcheck-enable-bad: the $(1) case passed"; exit 1; \
fi
grep '^FAIL' $(XCHECK_ENABLE_BAD_OUT)/$(1)/xcheck.log | tee $(XCHECK_ENABLE_BAD_OUT)/$(1)/failed.txt
grep -q -E '$(XCHECK_ENABLE_BAD_REQUIRED_$(1))' $(XCHECK_ENABLE_BAD_OUT)/$(1)/failed.txt
! grep -v -E '$(XCHECK_ENABLE_BAD_ALLOWED_$(1))' $(XCHECK_ENABLE_BAD_OUT)/$(1)/failed.txt
tail -n 1 $(XCHECK_ENABLE_BAD_OUT)/$(1)/xcheck.log
endef

.PHONY: views-check-bad

# The views check must fail on the project's own SDC, which sources the
# sign-off helper, on a port name that matches nothing, and on the port
# delays of FF timed at SS. It reads the views that make views wrote.
VIEWS_BAD_DIR = $(VIEWS_DIR)/check_bad
VIEWS_BAD_EDIT := s/get_ports sem_ready/get_ports sem_redy/

views-check-bad:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	if $(call views_check_run,$(SDC_FUNC),func,SS,$(VIEWS_BAD_DIR)/source.log); then \
	  echo "views-check-bad: $(SDC_FUNC) passed"; exit 1; fi
	grep -H '^FAIL' $(VIEWS_BAD_DIR)/source.log
	grep -q '^FAIL  load: .*source /opt/signoff/sdc.tcl' $(VIEWS_BAD_DIR)/source.log
	sed -e '$(VIEWS_BAD_EDIT)' $(views_stem)_func_SS.sdc > $(VIEWS_BAD_DIR)/unmatched.sdc
	! cmp -s $(views_stem)_func_SS.sdc $(VIEWS_BAD_DIR)/unmatched.sdc
	if $(call views_check_run,$(VIEWS_BAD_DIR)/unmatched.sdc,func,SS,$(VIEWS_BAD_DIR)/unmatched.log); then \
	  echo "views-check-bad: a port name that matches nothing passed"; exit 1; fi
	grep -H '^FAIL' $(VIEWS_BAD_DIR)/unmatched.log
	grep -q "^FAIL  load: Warning .*'sem_redy' not found" $(VIEWS_BAD_DIR)/unmatched.log
	if $(call views_check_run,$(views_stem)_func_FF.sdc,func,SS,$(VIEWS_BAD_DIR)/corner.log); then \
	  echo "views-check-bad: the FF file passed at SS"; exit 1; fi
	grep -H '^FAIL' $(VIEWS_BAD_DIR)/corner.log
	grep -q '^pass  load' $(VIEWS_BAD_DIR)/corner.log
	grep -q -E '^FAIL  (output_)?(setup|hold) ' $(VIEWS_BAD_DIR)/corner.log
	@echo "views-check-bad: each of the three fails as it should"
