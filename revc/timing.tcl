# Revision C in metal: timing at one corner in a session of its own, in
# sign-off's order: parasitics are extracted with the kit's rules and read
# first, then the constraints, so that the ports' reference register is
# chosen on the extracted clock tree of this corner; clocks are propagated.
# Writes a summary line and every endpoint's worst setup and hold slack.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORT_FILE).spef
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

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
