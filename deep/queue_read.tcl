# Setup slack of the queue reads at the slow corner on a saved stage: from
# each queue macro's read data to the registers that take them (the
# loader's cursors and the semaphore record), the worst path of each macro,
# by the flow's extraction in one session (an estimate, as for the TLB
# lookup). Stops when a queue macro or its read path is missing.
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

set found 0
set worst {}
for { set index 0 } { $index < 8 } { incr index } {
  set name "u_dq.gen_queue\\\[$index\\\].u_dq_ram.u_macro"
  set cell [get_cells -quiet $name]
  if { [llength $cell] != 1 } {
    error "queue macro $name not found"
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -from $outputs -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "no timed path from the read data of $name"
  }
  set path [lindex $paths 0]
  set box [[[ord::get_db_block] findInst [get_full_name $cell]] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "queue %d read setup slack %.1f ps (macro at y %.1f um) %s -> %s" $index [get_property $path slack] \
    [expr { [$box yMin] / double($dbu) }] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  lappend worst $path
  incr found
}
set path [lindex [lsort -real -command { apply {{a b} { expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 } }} } $worst] 0]
report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
  -format full_clock_expanded -digits 1
puts [format "queue read worst setup slack %.1f ps over %d macros" [get_property $path slack] $found]
