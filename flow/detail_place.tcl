source $::env(PROJECT_SCRIPTS)/slack_classes.tcl

slack_classes "detailed placement" $::env(REPORTS_DIR)/slack_detail_place.txt
