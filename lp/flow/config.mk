# The low-power derivative starts from the compact derivative's settings:
# the same outline, macros, pins, power grid, spare set, scan and repair.
# What differs is below: the clock gates in front of the macro clock pins.
include $(dir $(lastword $(MAKEFILE_LIST)))../../compact/flow/config.mk

export LP_FLOW_DIR = $(PROJECT_DIR)/lp/flow

# each macro clock gate beside the clock pin that it drives: moved after
# global placement LP_GATE_OFFSET um outside the macro's edge, then
# legalised
export LP_GATE_OFFSET = 1.0
export POST_GLOBAL_PLACE_TCL = $(LP_FLOW_DIR)/global_place.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(LP_FLOW_DIR)/global_place.tcl

# the macros' lead on their registers, given to the gate's clock pin in
# front of a macro, longer by the gate's delay at SS
export LP_GATE_DELAY = 35
export PRE_CTS_TCL = $(LP_FLOW_DIR)/pre_cts.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(LP_FLOW_DIR)/pre_cts.tcl
