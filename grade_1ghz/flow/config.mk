# The grade starts from the frozen design's settings: the same outline, pins,
# grid, scan and clock tree.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export GRADE_FLOW_DIR = $(PROJECT_DIR)/grade_1ghz/flow

# spare-cell islands after global placement
export POST_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/global_place.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(GRADE_FLOW_DIR)/global_place.tcl $(GRADE_FLOW_DIR)/spare_cells.tcl

# scan chains regrouped by clock leaf once the tree is built
export POST_CTS_TCL = $(GRADE_FLOW_DIR)/post_cts.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(GRADE_FLOW_DIR)/post_cts.tcl $(GRADE_FLOW_DIR)/scan_restitch.tcl
