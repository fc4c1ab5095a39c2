# The fault queue registers held through the floorplan step
# (compact/flow/floorplan.tcl) are released and swapped like the others.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "u_cpl.fault_entry*" [$inst getName]] && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
source $::env(FLOW_DIR)/scan_swap.tcl
