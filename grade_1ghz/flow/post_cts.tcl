source $::env(GRADE_FLOW_DIR)/scan_restitch.tcl
source $::env(GRADE_FLOW_DIR)/mmu_pin_clock.tcl

scan_restitch_by_leaf $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_restitch.txt
mmu_clock_branch $::env(MMU_CLOCK_LEAD) $::env(REPORTS_DIR)/mmu_pin_clock.txt
source $::env(FLOW_DIR)/post_cts.tcl
