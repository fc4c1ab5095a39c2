source $::env(FLOW_DIR)/macro_clocks.tcl

macro_clocks_reconnect
estimate_parasitics -placement

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
