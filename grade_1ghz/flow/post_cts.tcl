source $::env(GRADE_FLOW_DIR)/scan_restitch.tcl

scan_restitch_by_leaf $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_restitch.txt
source $::env(FLOW_DIR)/post_cts.tcl
