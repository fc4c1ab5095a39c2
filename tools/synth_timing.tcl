# netlist and constraints
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(TIMING_DONT_USE)

# Synthesis leaves the buffer trees of wide nets to the layout, and without
# them the timing of those nets means nothing. The clock stays ideal and the
# wires are left out.
repair_design -pre_placement

# registers and macros apart
set macros {}
set macro_names {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set cell [get_cells [$instance getName]]
    lappend macros $cell
    lappend macro_names [get_full_name $cell]
  }
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_full_name $cell] ni $macro_names} {
    lappend flops $cell
  }
}
set flop_clocks [get_pins -of_objects $flops -filter "is_clock == true"]
set flop_data [get_pins -of_objects $flops -filter "direction == input && is_clock == false"]
set macro_clocks [get_pins -of_objects $macros -filter "is_clock == true"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == false"]

set classes [list \
  "port to register" [list -from [all_inputs -no_clocks] -to $flop_data] \
  "register to register" [list -from $flop_clocks -to $flop_data] \
  "macro to register" [list -from $macro_clocks -to $flop_data] \
  "register to macro" [list -from $flop_clocks -to $macro_inputs] \
  "register to port" [list -from $flop_clocks -to [all_outputs]]]

set report [open $::env(TIMING_REPORT) w]
puts $report "Worst setup slack by class, ideal clock, no wires, slow corner"
foreach {class selection} $classes {
  set ends [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack {*}$selection]
  if {[llength $ends] == 0} {
    puts [format "%-22s no path" $class]
    puts $report "\n$class: no path"
    continue
  }
  puts [format "%-22s %8.1f ps" $class [get_property [lindex $ends 0] slack]]
  puts $report "\n$class"
  foreach end $ends {
    puts $report [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $report

# the worst path of each class in full
foreach {class selection} $classes {
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 {*}$selection >> $::env(TIMING_REPORT)
}
