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

# From the clock tree on, the flow times and repairs at SS and FF. Each stage
# first brings the earlier ones up to date without the corners, so that a
# changed hook reruns placement as it runs alone.
# The hold delay cells HB1xp67 to HB4xp67 are freed there too: the
# platform's *xp* bars them with the weak cells, and an input needs about
# 50 ps of hold delay at SS.
FLOW_LATE_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_CORNERS = CORNERS="slow fast" DONT_USE_CELLS="$(FLOW_LATE_DONT_USE)" \
  LAYER_PARASITICS_FILE=$(abspath flow/extraction_rc.tcl)

.PHONY: cts grt route final

# The stages run on FLOW_THREADS threads (make route FLOW_THREADS=8); THREADS
# is part of synthesis's digest and is best left alone.

cts: place
	$(FLOW_ORFS) $(FLOW_CORNERS) cts
	$(call flow_write_def,4_cts)

# global route alone, to judge a change before detailed routing
grt: cts
	$(FLOW_ORFS) $(FLOW_CORNERS) grt
	$(call flow_write_def,5_1_grt)

route: grt
	$(FLOW_ORFS) $(FLOW_CORNERS) route
	$(call flow_write_def,5_route)

# final database, DEF, netlist, SPEF and GDS; sign-off reads the DEF here
# after the ECO round
final: route
	$(FLOW_ORFS) $(FLOW_CORNERS) finish
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/6_final.def

# Liberty of one corner, SS, TT or FF, in the three thresholds, and the macros'
flow_corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(MACRO_LIBS)
FLOW_REPORT_CORNERS := SS TT FF

# clock and slack report of a stage at each corner, one corner a session:
# make clock-report REPORT_STAGE=4_cts REPORT_PARASITICS=placement
REPORT_STAGE ?= 6_final
REPORT_PARASITICS ?= extract
REPORT_DIR = $(FLOW_REPORTS)/clock_$(REPORT_STAGE)

.PHONY: clock-report

clock-report:
	rm -rf $(REPORT_DIR)
	$(MAKE) --no-print-directory $(foreach corner,$(FLOW_REPORT_CORNERS),$(REPORT_DIR)/$(corner).txt)
	grep -h '^summary' $(foreach corner,$(FLOW_REPORT_CORNERS),$(REPORT_DIR)/$(corner).txt)

$(REPORT_DIR)/%.txt:
	mkdir -p $(REPORT_DIR)
	REPORT_CORNER=$* REPORT_LIBS="$(call flow_corner_libs,$*)" \
	  REPORT_ODB=$(FLOW_RESULTS)/$(REPORT_STAGE).odb REPORT_SDC=$(abspath $(FLOW_SDC)) \
	  REPORT_PARASITICS=$(REPORT_PARASITICS) REPORT_FILE=$@ REPORT_ENDPOINTS=$(REPORT_DIR)/$*.endpoints \
	  PLATFORM_DIR=$(ASAP7_DIR) FLOW_DIR=$(abspath flow) PNR_OPTIONS_TCL=$(abspath tools/pnr_options.tcl) \
	  $(FLOW_PNR_SCRIPT) scripts/clock_report.tcl > $(REPORT_DIR)/$*.log

# The flow's endpoint slack at FF against the last sign-off run's, for the
# hold margin of the repair (after make clock-report)
SIGNOFF_TIMING := build/signoff/kladno_ces/timing/func

.PHONY: slack-correlation

slack-correlation:
	$(FLOW_PYTHON) scripts/slack_correlation.py --side min \
	  --flow $(REPORT_DIR)/FF.endpoints --signoff $(SIGNOFF_TIMING)/FF/sta.tsv
	$(FLOW_PYTHON) scripts/slack_correlation.py --side max \
	  --flow $(REPORT_DIR)/SS.endpoints --signoff $(SIGNOFF_TIMING)/SS/sta.tsv

# hand-off views: GDS, abstract LEF, final netlist, and at each corner the
# SPEF, the Liberty model and the plain SDC of each mode. ASAP7 has one set
# of extraction rules, so the three SPEF files come from the same rules.
# The block is handed over after the write-permission ECO, so the views are
# the ECO's (eco/eco.mk); make views-frozen writes the frozen design's into
# build/views/frozen.
DESIGN_TOP := kladno_ces
VIEWS_DIR ?= build/views
VIEWS_LAYOUT ?= eco-layout
VIEWS_RESULTS ?= $(abspath build/eco/flow/results/asap7/$(DESIGN_TOP)/base)
VIEWS_DEF ?= $(VIEWS_RESULTS)/6_final.def
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_MODES := func $(FLOW_SDC) shift $(or $(SDC_SHIFT),constraints/kladno_ces_shift.sdc)
VIEWS_TIMING_EXE ?= openroad
views_stem = $(VIEWS_DIR)/$(DESIGN_TOP)

.PHONY: views views-frozen

views: $(VIEWS_LAYOUT)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(views_stem).gds
	cp $(VIEWS_NETLIST) $(views_stem).v
	$(MAKE) --no-print-directory $(foreach corner,$(FLOW_REPORT_CORNERS),$(views_stem)_$(corner).spef \
	  $(views_stem)_func_$(corner).sdc $(views_stem)_shift_$(corner).sdc $(views_stem)_$(corner).lib)
	ls -l $(VIEWS_DIR)

# SPEF of one corner and the SDC of each mode there, in openroad from the
# final DEF; the SDC files name the script and the DEF that wrote them
$(views_stem)_%.spef $(views_stem)_func_%.sdc $(views_stem)_shift_%.sdc: $(VIEWS_DEF) flow/views_sdc.tcl \
  $(filter %.sdc,$(VIEWS_MODES))
	mkdir -p $(VIEWS_DIR)
	VIEWS_CORNER=$* VIEWS_LIBS="$(call flow_corner_libs,$*)" VIEWS_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	  VIEWS_DEF=$(VIEWS_DEF) VIEWS_MODES="$(VIEWS_MODES)" VIEWS_DIR=$(VIEWS_DIR) \
	  DESIGN_NAME=$(DESIGN_TOP) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(VIEWS_TIMING_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/views_sdc.tcl \
	  > $(VIEWS_DIR)/$*_sdc.log

views-frozen:
	$(MAKE) --no-print-directory views VIEWS_LAYOUT=eco VIEWS_RESULTS=$(FLOW_RESULTS) \
	  VIEWS_DIR=$(VIEWS_DIR)/frozen

# Liberty model of one corner, and the LEF with SS, from the corner's SPEF
# and its functional SDC without set_driving_cell
$(views_stem)_%.lib: $(VIEWS_ODB) $(views_stem)_%.spef $(views_stem)_func_%.sdc flow/views.tcl
	grep -v 'set_driving_cell' $(views_stem)_func_$*.sdc > $(VIEWS_DIR)/$*_model.sdc
	VIEWS_CORNER=$* VIEWS_LIBS="$(call flow_corner_libs,$*)" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR)/$*_model.sdc) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  DESIGN_NAME=$(DESIGN_TOP) \
	  $(FLOW_PNR_SCRIPT) flow/views.tcl > $(VIEWS_DIR)/$*.log

# Each SDC of the views in a plain timing session with the views alone, and
# its slack against sign-off's at that corner; with the func mode, the
# corner's Liberty model is read too. The check reads the views as they
# stand: make views writes them.
VIEWS_CHECK_EXE ?= sta
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_TOLERANCE ?= 3
VIEWS_SIGNOFF_REPORT ?= build/signoff/$(if $(filter $(FLOW_RESULTS),$(VIEWS_RESULTS)),$(DESIGN_TOP),$(DESIGN_TOP)_eco)/report.json
VIEWS_CHECKS := $(foreach mode,func shift,$(foreach corner,$(FLOW_REPORT_CORNERS),$(mode)_$(corner)))

# In OpenSTA the kit's ICG cells pass no rising clock edge while SE is held
# at 1, which leaves the registers behind clock gates untimed in the shift
# mode. The shift sessions read a copy of the kit's sequential Liberty whose
# ICG clock arc has no condition, as sign-off reads it.
VIEWS_ICG_DIR = $(VIEWS_CHECK_DIR)/liberty
views_icg_libs = $(foreach lib,$(call flow_corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(VIEWS_ICG_DIR)/$(notdir $(lib)),$(lib)))
views_check_libs = $(if $(filter shift,$(1)),$(call views_icg_libs,$(2)),$(call flow_corner_libs,$(2)))

$(VIEWS_ICG_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	mkdir -p $(VIEWS_ICG_DIR)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	! cmp -s $< $@

# $(1): SDC, $(2): mode, $(3): corner, $(4): log
define views_check_run
CHECK_SDC=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(call views_check_libs,$(2),$(3))" \
  CHECK_NETLIST=$(views_stem).v CHECK_SPEF=$(views_stem)_$(3).spef \
  CHECK_MODEL=$(if $(filter func,$(2)),$(views_stem)_$(3).lib) \
  CHECK_SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) CHECK_TOLERANCE=$(VIEWS_CHECK_TOLERANCE) \
  DESIGN_NAME=$(DESIGN_TOP) \
  $(VIEWS_CHECK_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/views_check.tcl > $(4)
endef

.PHONY: views-check

views-check:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(MAKE) --no-print-directory $(filter $(VIEWS_ICG_DIR)/%,$(sort $(foreach corner,$(FLOW_REPORT_CORNERS),$(call views_icg_libs,$(corner)))))
	$(MAKE) --no-print-directory -k $(foreach check,$(VIEWS_CHECKS),$(VIEWS_CHECK_DIR)/$(check).pass) || true
	grep -h -E '^(pass|FAIL|views-check)' $(foreach check,$(VIEWS_CHECKS),$(VIEWS_CHECK_DIR)/$(check).log)
	for check in $(VIEWS_CHECKS); do test -f $(VIEWS_CHECK_DIR)/$$check.pass || exit 1; done
	@echo "views-check: $(words $(VIEWS_CHECKS)) SDC files load and agree with sign-off within $(VIEWS_CHECK_TOLERANCE) ps"

$(VIEWS_CHECK_DIR)/%.pass:
	$(call views_check_run,$(views_stem)_$*.sdc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEWS_CHECK_DIR)/$*.log)
	touch $@

# The whole sign-off of the frozen design on its final DEF and GDS; make
# signoff (Makefile) runs it with the others' and the own checks.
# SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv after a
# change that moves them, and --release applies the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: signoff-frozen

signoff-frozen: eco
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# One ECO round on each new routed database for the last slew, setup and
# hold misses on its extraction; the final files follow from its result.
.PHONY: eco

eco: final
	test $(FLOW_RESULTS)/6_eco.done -nt $(FLOW_RESULTS)/5_route.odb || { \
	  ( $(FLOW_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco ) && \
	  ( $(FLOW_ORFS) $(FLOW_CORNERS) finish ) && \
	  cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/6_final.def && \
	  touch $(FLOW_RESULTS)/6_eco.done; }

# cell count, threshold-voltage mix and utilisation of the final layout, as
# it stands: the flow that writes the DEF is run on its own
FIGURES_DEF ?= $(FLOW_BUILD)/6_final.def

.PHONY: figures

figures:
	$(FLOW_PYTHON) scripts/floorplan_figures.py --def $(FIGURES_DEF) --config flow/config.mk

# the small picture of the routed block for the run record
FLOW_PICTURE_RESOLUTION ?= 0.45

runs/kladno_ces.png: $(FLOW_BUILD)/6_final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FLOW_WORK)/6_final.def \
	  FLOW_PICTURE_PNG=$(abspath $@) FLOW_PICTURE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION) \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/final_picture.tcl > $(FLOW_LOGS)/final_picture.log
	ls -l $@

# the standard cells of the routed block coloured by unit, drawn with
# KLayout's Python module
FLOW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_UNITS_WIDTH ?= 1000

runs/kladno_ces_units.png: $(FLOW_BUILD)/6_final.def scripts/unit_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $< --config flow/config.mk --png $@ --width $(FLOW_UNITS_WIDTH)
	ls -l $@
