# Revision C in metal: timing at one corner in a session of its own, as
# sign-off times it: the layout from its DEF, the parasitics of
# revc/extract.tcl read first, then the constraints, so that the ports'
# reference register is chosen on this corner's extracted clock tree; clocks
# propagated, timed on chip variation. Writes a summary line, the worst
# paths, and every endpoint's worst setup and hold slack.
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

set corner $::env(REPORT_CORNER)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set stream [open $::env(REPORT_FILE) w]
puts $stream [format "summary corner=%s setup_wns=%.1f hold_wns=%.1f" $corner [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
close $stream
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)

set endpoints [open $::env(REPORT_ENDPOINTS) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $endpoints [join [list $side [get_full_name [$end pin]] [format %.6f [expr { [$end slack] * 1e9 }]]] \t]
  }
}
close $endpoints
