source $::env(FLOW_DIR)/global_place.tcl
source $::env(GRADE_FLOW_DIR)/spare_cells.tcl
