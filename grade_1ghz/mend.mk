# The readies' clear (grade_1ghz/reset_ready.patch) taken into the released
# grade's routed database in metal alone, on its spare cells, by revision
# C's scripts: the signed-off grade. Revision C is made on the released
# layout directly; its sources hold the clear, as the frozen units do.
GRADE_MEND_DIR := build/grade_1ghz/mend
grade_mend_design = $(shell $(GRADE_PYTHON) -c 'import json; design = json.load(open("$(GRADE_DESIGN)")); print(*$(1))')

.PHONY: grade-mend-synth grade-mend-cones grade-mend-spares grade-mend-layout grade-mend-report

# synthesis of the grade's sources with the patch, by the grade's script
# and constraints: the signed-off netlist and the comparison's new side
GRADE_MEND_SYNTH_DIR := $(GRADE_MEND_DIR)/synth
GRADE_MEND_SYNTH_NETLIST := $(GRADE_MEND_SYNTH_DIR)/$(TOP).v

grade-mend-synth: $(GRADE_MEND_SYNTH_NETLIST)

ifneq ($(SYNTH_DIR),$(GRADE_MEND_SYNTH_DIR))
$(GRADE_MEND_SYNTH_NETLIST): $(GRADE_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_MEND_SYNTH_DIR) \
	  RTL_FILES="$(call grade_mend_design,design["files"])" SDC_FUNC=$(GRADE_SDC_FUNC)
endif

# The start is the grade's layout as the grade's flow builds it; its
# synthesized netlist is the reference of the comparison.
GRADE_MEND_START_ODB := $(GRADE_RESULTS)/6_final.odb
GRADE_MEND_START_SDC := $(GRADE_RESULTS)/6_final.sdc
GRADE_MEND_START = $(if $(wildcard $(GRADE_MEND_START_ODB)),$(GRADE_MEND_START_ODB),grade-eco)
GRADE_MEND_REFERENCE = $(if $(wildcard $(GRADE_SYNTH_NETLIST)),,grade-synth)

$(GRADE_MEND_DIR)/start.tsv: $(GRADE_MEND_START) eco/dump_netlist.tcl
	mkdir -p $(GRADE_MEND_DIR)
	DUMP_ODB=$(GRADE_MEND_START_ODB) DUMP_FILE=$@ $(PNR_SCRIPT) eco/dump_netlist.tcl > $(GRADE_MEND_DIR)/start.log

$(GRADE_MEND_DIR)/grade.tsv: $(GRADE_MEND_REFERENCE) eco/dump_netlist.tcl
	mkdir -p $(GRADE_MEND_DIR)
	DUMP_NETLIST=$(GRADE_SYNTH_NETLIST) DUMP_FILE=$@ $(ECO_DUMP) > $(GRADE_MEND_DIR)/grade.log

$(GRADE_MEND_DIR)/changed.tsv: $(GRADE_MEND_SYNTH_NETLIST) eco/dump_netlist.tcl
	DUMP_NETLIST=$(GRADE_MEND_SYNTH_NETLIST) DUMP_FILE=$@ $(ECO_DUMP) > $(GRADE_MEND_DIR)/changed.log

# Changed endpoints and the gates that mend them, then their mapping onto
# the spare cells, timed on the start. The mapper takes the patch's inputs
# as they are: given the reset register's inverted output as well, it
# tapped that x1 output with a spare inverter 127 um away, and the
# register's scan load then missed the slew limit.

GRADE_MEND_CONES := $(GRADE_MEND_DIR)/cones
GRADE_MEND_SPARES := $(GRADE_MEND_DIR)/spares

grade-mend-cones: $(GRADE_MEND_CONES)/edits.tcl

$(GRADE_MEND_CONES)/edits.tcl: $(GRADE_MEND_DIR)/start.tsv $(GRADE_MEND_DIR)/changed.tsv $(GRADE_MEND_DIR)/grade.tsv eco/cones.py
	mkdir -p $(GRADE_MEND_CONES)
	$(GRADE_PYTHON) eco/cones.py --layout $(GRADE_MEND_DIR)/start.tsv --new $(GRADE_MEND_DIR)/changed.tsv \
	  --reference $(GRADE_MEND_DIR)/grade.tsv --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --constant scan_en=0 --ignore-port 'scan_out*' --edits $@ --report $(GRADE_MEND_CONES)/cones.txt \
	  | grep -v ' box spare_'

$(GRADE_MEND_DIR)/times.tsv: $(GRADE_MEND_START) revc/arrivals.tcl
	cd $(GRADE_FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(GRADE_FLOW_CONFIG)) WORK_HOME=$(GRADE_WORK) OPENROAD_EXE=$(PNR_EXE) \
	  NUM_CORES=$(REVC_THREADS) SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH_NETLIST)) \
	  SDC_FILE=$(abspath $(GRADE_SDC_FUNC)) $(FLOW_CORNERS) \
	  run RUN_SCRIPT=$(abspath revc/arrivals.tcl) RUN_LOG_NAME_STEM=mend_arrivals REVC_TIMES=$(abspath $@) > /dev/null

grade-mend-spares: $(GRADE_MEND_SPARES)/edits.tcl

$(GRADE_MEND_SPARES)/edits.tcl: $(GRADE_MEND_CONES)/edits.tcl $(GRADE_MEND_DIR)/start.tsv $(GRADE_MEND_DIR)/times.tsv revc/spares.py eco/cones.py
	$(GRADE_PYTHON) revc/spares.py --layout $(GRADE_MEND_DIR)/start.tsv --edits $< --liberty $(REVC_SPARE_LIBS) \
	  --times $(GRADE_MEND_DIR)/times.tsv --work $(GRADE_MEND_SPARES) --threads $(THREADS) --prefix mend --plain-inputs \
	  --out $@ --report $(GRADE_MEND_SPARES)/spares.txt

# the patch and the route of revision C's scripts, in build/grade_1ghz/mend/flow
GRADE_MEND_WORK := $(abspath $(GRADE_MEND_DIR)/flow)
GRADE_MEND_RESULTS := $(GRADE_MEND_WORK)/results/asap7/$(TOP)/base
GRADE_MEND_LOGS := $(GRADE_MEND_WORK)/logs/asap7/$(TOP)/base
GRADE_MEND_REPORTS := $(GRADE_MEND_WORK)/reports/asap7/$(TOP)/base
GRADE_MEND_ORFS = mkdir -p $(GRADE_MEND_WORK) && cd $(GRADE_MEND_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(GRADE_FLOW_CONFIG)) \
  WORK_HOME=$(GRADE_MEND_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(REVC_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(GRADE_SDC_FUNC)) \
  $(FLOW_CORNERS)

# step NAME of script SCRIPT from database INPUT; the seconds it took go
# beside its log
define grade_mend_step
	mkdir -p $(GRADE_MEND_LOGS) $(GRADE_MEND_REPORTS)
	start=$$(date +%s); \
	$(GRADE_MEND_ORFS) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(1) \
	  REVC_INPUT_ODB=$(abspath $(3)) REVC_OUTPUT_ODB=$(abspath $@) \
	  REVC_EDITS=$(abspath $(GRADE_MEND_SPARES)/edits.tcl) REVC_NETS=$(GRADE_MEND_RESULTS)/mend_1_patch.nets > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(GRADE_MEND_LOGS)/$(1).seconds
endef

$(GRADE_MEND_RESULTS)/mend_1_patch.odb: $(GRADE_MEND_START) $(GRADE_MEND_SPARES)/edits.tcl revc/patch.tcl
	$(call grade_mend_step,mend_1_patch,revc/patch.tcl,$(GRADE_MEND_START_ODB))

$(GRADE_MEND_RESULTS)/mend_2_route.odb: $(GRADE_MEND_RESULTS)/mend_1_patch.odb revc/route.tcl
	$(call grade_mend_step,mend_2_route,revc/route.tcl,$<)

# final database, DEF, netlist and SPEF by the stock final report with the
# grade's settings, and the GDS by the stock merge
$(GRADE_MEND_RESULTS)/6_final.odb: $(GRADE_MEND_RESULTS)/mend_2_route.odb
	cp $< $(GRADE_MEND_RESULTS)/6_1_fill.odb
	cp $(GRADE_MEND_START_SDC) $(GRADE_MEND_RESULTS)/6_1_fill.sdc
	cp $(GRADE_MEND_START_SDC) $(GRADE_MEND_RESULTS)/6_final.sdc
	start=$$(date +%s); \
	$(GRADE_MEND_ORFS) do-6_report > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(GRADE_MEND_LOGS)/mend_3_final.seconds

$(GRADE_MEND_RESULTS)/6_final.gds: $(GRADE_MEND_RESULTS)/6_final.odb
	start=$$(date +%s); \
	$(GRADE_MEND_ORFS) do-gds > /dev/null && \
	echo "$$(( $$(date +%s) - start ))" > $(GRADE_MEND_LOGS)/mend_4_gds.seconds

grade-mend-layout: grade-source grade-mend-synth $(GRADE_MEND_RESULTS)/6_final.gds

# For the run record: the spares used, the layers of the nets routed again
# and the seconds of each step
grade-mend-report: grade-mend-layout
	cat $(GRADE_MEND_SPARES)/spares.txt | sed -n '/^used/,$$p'
	$(GRADE_PYTHON) revc/wiring.py --def $(GRADE_MEND_RESULTS)/6_final.def --nets $(GRADE_MEND_RESULTS)/mend_1_patch.nets
	@for step in mend_1_patch mend_2_route mend_3_final mend_4_gds; do \
	  echo "$$step: $$(cat $(GRADE_MEND_LOGS)/$$step.seconds 2>/dev/null || echo '-') s"; \
	done

# the grade's routed block and its placed cells by unit, for the README
runs/kladno_ces_1ghz.png: $(GRADE_MEND_RESULTS)/6_final.odb flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(GRADE_MEND_RESULTS)/6_final.def \
	  FLOW_PICTURE_PNG=$(abspath $@) FLOW_PICTURE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION) \
	  $(FLOW_PICTURE_EXE) -exit -no_init -threads $(GRADE_THREADS) flow/final_picture.tcl > $(GRADE_LOGS)/final_picture.log
	ls -l $@

runs/kladno_ces_1ghz_units.png: $(GRADE_MEND_RESULTS)/6_final.odb scripts/unit_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/unit_picture.py --def $(GRADE_MEND_RESULTS)/6_final.def --config flow/config.mk --png $@ --width $(FLOW_UNITS_WIDTH)
	ls -l $@
