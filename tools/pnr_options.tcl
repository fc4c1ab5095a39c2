# Options of the place-and-route tool that OpenROAD's own commands lack. The
# layout hooks in flow/ call these procedures, so the flow keeps to OpenROAD's
# commands and the tool's own words stay here.

# estimates of wire parasitics from the kit's extraction rules
proc pnr_estimate_from_extraction_rules { rules } {
  set_extraction_rules_file -flow $rules
}

# hold repair mends only the ends that miss the hold margin
proc pnr_hold_repair_missed_only { } {
  if { [info commands repair_timing_helper_stock] == "" } {
    rename repair_timing_helper repair_timing_helper_stock
    proc ::repair_timing_helper { args } {
      repair_timing_helper_stock -hold_missed_only {*}$args
    }
  }
}
