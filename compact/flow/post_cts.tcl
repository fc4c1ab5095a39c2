# Once the tree is built: the scan chains regrouped by clock leaf, as in the
# 1 GHz grade; the MMU input pin registers get a branch of their own only
# when MMU_CLOCK_LEAD is above zero. Then release 1.0's repair after the
# tree.
source $::env(GRADE_FLOW_DIR)/scan_restitch.tcl
source $::env(GRADE_FLOW_DIR)/mmu_pin_clock.tcl

scan_restitch_by_leaf $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_restitch.txt
if { $::env(MMU_CLOCK_LEAD) > 0 } {
  mmu_clock_branch $::env(MMU_CLOCK_LEAD) $::env(REPORTS_DIR)/mmu_pin_clock.txt
}
source $::env(FLOW_DIR)/post_cts.tcl
