# The grade starts from the frozen design's settings: the same outline, pins,
# grid, scan and clock tree.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export GRADE_FLOW_DIR = $(PROJECT_DIR)/grade_1ghz/flow

# spare-cell islands after global placement
export POST_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/global_place.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(GRADE_FLOW_DIR)/global_place.tcl $(GRADE_FLOW_DIR)/spare_cells.tcl

# Once the tree is built: scan chains regrouped by clock leaf, and the MMU
# input pin registers on a branch of their own, clocked MMU_CLOCK_LEAD ps
# ahead of the registers' mean at SS
export MMU_CLOCK_LEAD = 35
export POST_CTS_TCL = $(GRADE_FLOW_DIR)/post_cts.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(GRADE_FLOW_DIR)/post_cts.tcl $(GRADE_FLOW_DIR)/scan_restitch.tcl \
  $(GRADE_FLOW_DIR)/mmu_pin_clock.tcl $(GRADE_FLOW_DIR)/config.mk
