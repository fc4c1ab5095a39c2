# setup endpoints below a slack limit, grouped by start and end register with
# bit and copy indices folded, at one corner
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

set ::clock_tree_built $::env(REPORT_TREE_BUILT)
read_sdc $::env(REPORT_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_DIR)/extraction_rc.tcl

set parasitics $::env(REPORT_PARASITICS)
if { $parasitics == "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics == "global_routing" } {
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_FILE).spef
  read_spef $::env(REPORT_FILE).spef
  file delete $::env(REPORT_FILE).spef
}

proc class_name { pin } {
  set name [get_full_name $pin]
  regsub {\$_[A-Za-z0-9_]*_/[A-Z]+$} $name "" name
  regsub {/[A-Za-z_]+$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set limit $::env(REPORT_SLACK_LIMIT)
set counts [dict create]
set worst [dict create]
set total 0
set wns 0.0
set tns 0.0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit] {
  set slack [get_property $end slack]
  set key "[class_name [get_property $end startpoint]] -> [class_name [get_property $end endpoint]]"
  dict incr counts $key
  if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
    dict set worst $key $slack
  }
  incr total
  set wns [expr { min($wns, $slack) }]
  if { $slack < 0 } {
    set tns [expr { $tns + $slack }]
  }
}

set classes {}
dict for {key count} $counts {
  lappend classes [list $key $count [dict get $worst $key]]
}
set report [open $::env(REPORT_FILE) w]
puts $report [format "%s, %s parasitics, %s: %d setup endpoints under %s ps, WNS %.1f ps, TNS %.1f ns" \
  $::env(REPORT_ODB) $parasitics $::env(REPORT_CORNER) $total $::env(REPORT_SLACK_LIMIT) $wns [expr { $tns / 1000.0 }]]
puts $report [format "%9s  %9s  %s" "worst ps" endpoints "start -> end"]
foreach class [lsort -real -index 2 $classes] {
  lassign $class key count slack
  puts $report [format "%9.1f  %9d  %s" $slack $count $key]
}
close $report
