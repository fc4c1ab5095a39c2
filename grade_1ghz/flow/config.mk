# The grade starts from the frozen design's settings: the same outline, pins,
# grid, scan and clock buffer, with the skew bound set again below.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# the clock tree's skew bound of tools/pnr_options.mk (25 ps), where the
# frozen design takes 35: with 35 the grade's tree was larger (951 against
# 734 buffers)
export CTS_ARGS = -buf_list $(CLOCK_TREE_BUFFER) -root_buf $(CLOCK_TREE_BUFFER) \
  $(PNR_CTS_OPTIONS)

export GRADE_FLOW_DIR = $(PROJECT_DIR)/grade_1ghz/flow

# spare-cell islands after global placement
export POST_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/global_place.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(GRADE_FLOW_DIR)/global_place.tcl $(GRADE_FLOW_DIR)/spare_cells.tcl

# setup repair with the placement's estimates, after detailed placement
export POST_DETAIL_PLACE_TCL = $(GRADE_FLOW_DIR)/detail_place.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(GRADE_FLOW_DIR)/detail_place.tcl

# Once the tree is built: scan chains regrouped by clock leaf, and the MMU
# input pin registers on a branch of their own, clocked MMU_CLOCK_LEAD ps
# ahead of the registers' mean at SS, inside sign-off's bound of 50 ps
# (trials grade-t3 to grade-t7)
export MMU_CLOCK_LEAD = 46
export POST_CTS_TCL = $(GRADE_FLOW_DIR)/post_cts.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(GRADE_FLOW_DIR)/post_cts.tcl $(GRADE_FLOW_DIR)/scan_restitch.tcl \
  $(GRADE_FLOW_DIR)/mmu_pin_clock.tcl $(GRADE_FLOW_DIR)/config.mk

# Delay cells for the hold ends that the ECO round leaves, the fastest
# first. On the MMU input pins the flow reads hold at FF about 6 ps better
# and setup at SS about 9 ps worse than sign-off, because its one session
# holds both corners and takes the budget's reference register of SS for FF
# too (run grade-t13). The cells are therefore placed up to 10 ps of hold in
# the flow's view, and on paths from input ports may take its setup slack
# down to 0.
export HOLD_ECO_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
export HOLD_ECO_TARGET = 10
export HOLD_ECO_SETUP_FLOOR = 0
