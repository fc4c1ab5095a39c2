proc slack_db_location { pin } {
  set block [ord::get_db_block]
  set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set name [get_full_name $pin]
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" } {
    set box [$bterm getBBox]
    return [list [expr { [$box xCenter] / $dbu }] [expr { [$box yCenter] / $dbu }]]
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if { $inst == "NULL" } {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr { [$box xCenter] / $dbu }] [expr { [$box yCenter] / $dbu }]]
}

proc slack_path_summary { path_end } {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set from [slack_db_location $start]
  set to [slack_db_location $end]
  set distance "-"
  if { [llength $from] == 2 && [llength $to] == 2 } {
    set distance [format "%.0f" [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]]
  }
  return [format "%8.1f ps  %6s um  %s -> %s" [get_property $path_end slack] $distance \
    [get_full_name $start] [get_full_name $end]]
}

# worst setup slack by class of path, with the worst paths of each class and
# how far their ends lie apart on the die
proc slack_classes { stage file } {
  set macros [get_cells -quiet -filter "is_macro == true" *]
  if { [llength $macros] == 0 } {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] isBlock] } {
        lappend macros [get_cells [$inst getName]]
      }
    }
  }
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
  set registers [all_registers -edge_triggered]

  set classes [list \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]] \
    "macro outputs" [list -from $macros] \
    "macro inputs" [list -to $macro_inputs] \
    "register to register" [list -from $registers -to $registers]]

  set stream [open $file w]
  puts $stream "Worst setup slack by class after $stage, clock period [get_property [get_clocks clk] period] ps"
  puts "Setup slack by class after $stage"
  foreach {class selection} $classes {
    set ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack {*}$selection]
    if { [llength $ends] == 0 } {
      puts [format "  %-22s no path" $class]
      puts $stream "\n$class: no path"
      continue
    }
    puts [format "  %-22s %8.1f ps" $class [get_property [lindex $ends 0] slack]]
    puts $stream "\n$class"
    foreach path_end $ends {
      puts $stream "  [slack_path_summary $path_end]"
    }
  }
  close $stream

  # the worst path of each class in full
  foreach {class selection} $classes {
    report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 {*}$selection >> $file
  }
}
