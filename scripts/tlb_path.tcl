# Setup slack of the TLB lookup at the slow corner: from the TLB macros'
# outputs to the lookup result registers, the path that the write-permission
# check will lengthen.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/extraction_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)

set macro_outputs {}
set result_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match "u_tlb.gen_ram*u_macro" $name] } {
    lappend macro_outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
  }
  if { [regexp {^u_tlb\.lookup_(hit|ppn|read_ok|write_ok)_q} $name] } {
    lappend result_registers [get_cells $name]
  }
}
if { [llength $macro_outputs] == 0 || [llength $result_registers] == 0 } {
  error "TLB macro outputs or lookup result registers not found"
}

report_checks -path_delay max -from $macro_outputs -to $result_registers -format full_clock_expanded -digits 1
set path [lindex [find_timing_paths -path_delay max -from $macro_outputs -to $result_registers] 0]
puts [format "tlb lookup setup slack %.1f ps" [get_property $path slack]]
set write_ok [find_timing_paths -path_delay max -from $macro_outputs -to [get_cells u_tlb.lookup_write_ok_q*]]
puts [format "tlb write_ok setup slack %.1f ps" [get_property [lindex $write_ok 0] slack]]
