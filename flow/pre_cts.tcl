source $::env(FLOW_DIR)/macro_clocks.tcl

macro_clocks_lead $::env(MACRO_CLOCK_LEAD)
