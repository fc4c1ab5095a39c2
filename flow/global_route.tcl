source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/macro_pin_access.tcl

# The budgets follow the tree: the SDC is read again so that its reference
# register is the one nearest the mean after the repairs of the tree step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

macro_pin_access_block

# the placement estimate serves here: the routes of the new buffers follow
estimate_parasitics -placement
repair_design_scan_enable
detailed_placement
