FLOW_BUILD := build/flow
FLOW_WORK := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kladno_ces/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kladno_ces/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/kladno_ces/base
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/kladno_ces.v)
FLOW_SDC ?= $(or $(SDC_FUNC),constraints/kladno_ces_func.sdc)
FLOW_THREADS := $(or $(THREADS),4)
FLOW_PYTHON ?= python3
FLOW_PICTURE_EXE ?= openroad
FLOW_PNR_SCRIPT = $(or $(PNR_SCRIPT),$(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit)

# The platform sets DONT_USE_CELLS after the design's settings, so the list
# goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The stock flow runs in build/flow. The synthesis outputs are copied into
# its results as its first stage, and it is told not to remake them.
FLOW_ORFS = cd $(FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  SDC_FILE=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

# DEF copy of a saved stage, written when the database is newer
define flow_write_def
	test $(FLOW_BUILD)/$(1).def -nt $(FLOW_RESULTS)/$(1).odb || \
	  STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_WORK)/$(1).def \
	  $(FLOW_PNR_SCRIPT) flow/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log
endef

.PHONY: floorplan place place-check place-check-bad picture flow-check-tools

flow-check-tools:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE, the place and route executable, is not set (tools/tools.mk)"; exit 1; }

# synthesis outputs into the stock flow's results; a new netlist or SDC
# restarts the flow at the database of the netlist
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

floorplan: flow-check-tools $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) floorplan
	$(call flow_write_def,2_floorplan)

place: floorplan
	$(FLOW_ORFS) place
	$(call flow_write_def,3_place)

# the early sign-off checks read the placed design
EARLY_INPUT := $(FLOW_BUILD)/3_place.def
$(FLOW_BUILD)/3_place.def: place

# the floorplan check on the placed design, and on a bad case that it must reject
place-check: place
	$(FLOW_PYTHON) scripts/place_check.py --def $(FLOW_BUILD)/3_place.def --config flow/config.mk

place-check-bad:
	! $(FLOW_PYTHON) scripts/place_check.py --def tests/cases/place_check_bad/placed.def \
	  --config tests/cases/place_check_bad/config.mk

picture: place
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FLOW_WORK)/3_place.def \
	  FLOW_PICTURE_PNG=$(FLOW_WORK)/3_place.png \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_LOGS)/picture.log
	@echo "picture: $(FLOW_BUILD)/3_place.png"
