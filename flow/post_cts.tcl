source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

port_buffers_mend BUFx4_ASAP7_75t_R

# port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew of the scan enable tree, then setup at SS and hold at SS and FF
repair_design_scan_enable
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
