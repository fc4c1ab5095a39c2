# Revision C in metal: parasitics of a layout at one corner with the kit's
# rules, as the timing of revc/timing.tcl reads them, from the final DEF as
# sign-off reads it. The kit's via resistances (the platform's setRC.tcl, in
# kilohms), which the technology LEF lacks, go into the database first.
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
    [[ord::get_db_tech] findLayer $via] setResistance [expr { $kilohms * 1000.0 }]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORT_SPEF)
