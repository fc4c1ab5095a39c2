source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(PROJECT_SCRIPTS)/slack_classes.tcl

# chains by location, now that the flops have places
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_MAX) $::env(REPORTS_DIR)/scan_chains.txt
estimate_parasitics -placement

slack_classes "global placement" $::env(REPORTS_DIR)/slack_global_place.txt
