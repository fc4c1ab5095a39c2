# The low-power derivative starts from the compact derivative's settings:
# the same outline, macros, pins, power grid, spare set, scan and repair.
# What differs is below: the clock gates in front of the macro clock pins.
include $(dir $(lastword $(MAKEFILE_LIST)))../../compact/flow/config.mk

export LP_FLOW_DIR = $(PROJECT_DIR)/lp/flow

# each macro clock gate beside the clock pin that it drives: moved after
# global placement to the first row site outside the macro's rows halo
# (MACRO_ROWS_HALO_X), then legalised
export LP_GATE_OFFSET = $(MACRO_ROWS_HALO_X)
export POST_GLOBAL_PLACE_TCL = $(LP_FLOW_DIR)/global_place.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(LP_FLOW_DIR)/global_place.tcl
