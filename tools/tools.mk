THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# ASAP7 views
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef

# slow corner in the three thresholds; the first library gives the time unit
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_NAMES := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(ASAP7_LEF_DIR)/$(macro).lef)
CELL_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
WIRE_RC := $(ASAP7_DIR)/setRC.tcl

# Flip-flops are DFFHQN alone, so that each can become an SDFH scan flip-flop
# later; DFFHQx4 and the others have no scan twin. Scan cells come with the
# chains, SLVT flip-flops and clock gates are barred, and the platform's weak
# cells stay barred as in the layout flow.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* \
  DFF*_SL ICG*_SL

# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl \
  -out $(SYNTH_DIR) \
  -sdc $(SDC_FUNC) \
  -libs "$(SLOW_LIBS)" \
  -macros "$(MACRO_LIBS)" \
  -lefs "$(CELL_LEFS)" \
  -rc $(WIRE_RC) \
  -dont_use "$(SYNTH_DONT_USE)" \
  -threads $(THREADS) \
  -parameters "$(SYNTH_PARAMETERS)" \
  -files "$(RTL_FILES)"

# setup slack by class of path, with the buffer trees that the layout adds
SYNTH_TIMING_RUN = TIMING_TOP=$(TOP) \
  TIMING_NETLIST=$(SYNTH_NETLIST) \
  TIMING_SDC=$(SDC_FUNC) \
  TIMING_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
  TIMING_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
  TIMING_DONT_USE="$(SYNTH_DONT_USE)" \
  TIMING_REPORT=$(SYNTH_DIR)/timing_classes.txt \
  $(PNR_SCRIPT) tools/synth_timing.tcl

# equivalence: the RTL as reference, macros as boxes at their pins
GATESYN_REF = gatesyn ref \
  --top $(TOP) \
  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
  --remove-port scan_out \
  --threads $(THREADS) \
  --findings $(EQUIV_DIR)/in/ref.findings \
  -o $(EQUIV_DIR)/in/ref.v \
  $(RTL_FILES)
EQCHECK = eqcheck --config job.yaml
# a copy of the netlist without the scan outputs, which the reference lacks too
EQCHECK_NETLIST = sed -e '1,/);/s/ scan_out,//' \
  -e 's/^\( *\)output \(\[63:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/'

# layout: the flow runs laypnr as its OPENROAD_EXE
PNR_EXE := /usr/local/bin/laypnr
PNR_SCRIPT = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# simulation; the RTL's clock gates instantiate a kit cell
CELL_MODELS := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUN = poppy sim --top $(BENCH_TOP) --threads $(THREADS)
# gate-level runs take the cells' functions without their timing checks
GATE_SIM = $(SIM_RUN) -nospecify

# The proof runs in the real folder behind the build link, with its inputs
# one folder below, since eqcheck refuses a path through a link and inputs in
# its own folder. Only its exit 0 passes.
comma := ,
space := $(subst x, ,x)
EQCHECK_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)')))

equivalence: $(EQUIV_INPUT) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN_REF)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(EQCHECK_NETLIST) $(EQUIV_INPUT) > $(EQUIV_DIR)/in/net.v
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(EQCHECK_LIBS)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK)

# every tool that the project runs must be on this machine
PROJECT_TOOLS := signoff gatesyn laypnr poppy eqcheck openroad verilator python3

tools-check:
	for tool in $(PROJECT_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	test -d $(ASAP7_DIR) || { echo "missing ASAP7 platform: $(ASAP7_DIR)"; exit 1; }
	@echo "tools present: $(PROJECT_TOOLS)"
