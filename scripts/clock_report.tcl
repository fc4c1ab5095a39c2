# One corner a session: with several loaded, a corner's latency can take
# another's values.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/extraction_rc.tcl

set parasitics $::env(REPORT_PARASITICS)
if { $parasitics == "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics == "global_routing" } {
  estimate_parasitics -global_routing
} elseif { $parasitics == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_FILE).spef
  read_spef $::env(REPORT_FILE).spef
  file delete $::env(REPORT_FILE).spef
} else {
  read_spef $parasitics
}

proc report_macro_instances { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found [get_cells [$inst getName]]
    }
  }
  return $found
}

# latency midway between the early and the late rising arrival
proc report_latency { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6 } {
    return ""
  }
  return [expr { ($late + $early) / 2.0 }]
}

proc report_statistics { values } {
  if { [llength $values] == 0 } {
    return [list 0 0.0 0.0 0.0]
  }
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc report_line { stream label values } {
  lassign [report_statistics $values] count low mean high
  set line [format "  %-34s %6d  %7.1f  %7.1f  %7.1f  %6.1f" $label $count $low $mean $high [expr { $high - $low }]]
  puts $stream $line
}

# register clock pins: the flops, not the clock gates or the macros
set macros [report_macro_instances]
set macro_names [lmap macro $macros { get_full_name $macro }]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_names [lmap gate $gates { get_full_name $gate }]
set latency [dict create]
set slews {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_full_name [get_property $pin instance]]
  if { $cell in $macro_names || $cell in $gate_names } {
    continue
  }
  set value [report_latency $pin]
  # a register with no clock arrival: a spare flip-flop's tied clock
  if { $value eq "" } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency [get_full_name $pin] $value
  lappend slews [get_property $pin slew_max_rise]
}
lassign [report_statistics [dict values $latency]] register_count register_low register_mean register_high

# registers behind a clock gate, and the gates' own clock pins
set gated {}
set gate_latency {}
foreach gate $gates {
  lappend gate_latency [report_latency [get_pins -of_objects $gate -filter "is_clock == true && direction == input"]]
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only] {
    set name [get_full_name $pin]
    if { [dict exists $latency $name] } {
      lappend gated $name
    }
  }
}
set gated_values {}
set ungated_values {}
dict for {name value} $latency {
  if { $name in $gated } {
    lappend gated_values $value
  } else {
    lappend ungated_values $value
  }
}

# registers on port paths, against the mean of all registers
proc report_clock_pin_of { pin } {
  set cell [get_property $pin instance]
  return [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"]
}
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  foreach clock_pin [report_clock_pin_of $pin] {
    set name [get_full_name $clock_pin]
    if { [dict exists $latency $name] } {
      dict set port_registers $name [dict get $latency $name]
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set name [get_full_name $pin]
  if { [dict exists $latency $name] } {
    dict set port_registers $name [dict get $latency $name]
  }
}
set port_offset 0.0
set port_worst ""
dict for {name value} $port_registers {
  set offset [expr { abs($value - $register_mean) }]
  if { $offset > $port_offset } {
    set port_offset $offset
    set port_worst $name
  }
}

# hold buffers, which the repair names hold*, by the ends they delay: macro
# inputs, scan inputs, registers loaded from input ports, other registers
set hold_buffers 0
set hold_area 0.0
set hold_classes [dict create "macro inputs" 0 "scan inputs" 0 "input port registers" 0 "other registers" 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "hold*" [$inst getName]] } {
    continue
  }
  incr hold_buffers
  set master [$inst getMaster]
  set hold_area [expr { $hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set class "other registers"
  foreach end [get_fanout -from $output -endpoints_only] {
    set cell [get_full_name [get_property $end instance]]
    if { $cell in $macro_names } {
      set class "macro inputs"
      break
    }
    if { [get_property $end name] == "SI" } {
      set class "scan inputs"
    } elseif { $class != "scan inputs" && [dict exists $port_registers "$cell/CLK"] } {
      set class "input port registers"
    }
  }
  dict incr hold_classes $class
}

set stream [open $::env(REPORT_FILE) w]
set corner $::env(REPORT_CORNER)
puts $stream "Clock and slack at $corner, $parasitics parasitics, [file tail $::env(REPORT_ODB)]; times in ps"
puts $stream ""
puts $stream [format "  %-34s %6s  %7s  %7s  %7s  %6s" "clock pins" count least mean most spread]
report_line $stream "registers" [dict values $latency]
report_line $stream "registers behind a clock gate" $gated_values
report_line $stream "registers on the free tree" $ungated_values
report_line $stream "clock gates" $gate_latency
report_line $stream "registers on port paths" [dict values $port_registers]
lassign [report_statistics $slews] slew_count slew_low slew_mean slew_high
puts $stream ""
puts $stream [format "  insertion delay %.1f, skew %.1f, largest slew at a register %.1f" \
  $register_mean [expr { $register_high - $register_low }] $slew_high]
puts $stream [format "  registers on port paths: farthest %.1f from the mean (%s)" $port_offset $port_worst]
puts $stream "  registers without a clock arrival (tied clocks of spare flip-flops): [llength $unclocked]"

# each macro against the registers that drive its inputs
puts $stream ""
puts $stream [format "  %-44s %7s  %8s  %7s  %7s  %7s" "macro" clock drivers "mean" lead ahead]
set least_ahead ""
foreach macro $macros {
  set macro_latency ""
  foreach clock_pin [get_pins -of_objects $macro -filter "is_clock == true && direction == input"] {
    set pin_latency [report_latency $clock_pin]
    if { $macro_latency == "" || $pin_latency > $macro_latency } {
      set macro_latency $pin_latency
    }
  }
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == false"]
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name $pin]
    if { [dict exists $latency $name] } {
      lappend drivers [dict get $latency $name]
    }
  }
  lassign [report_statistics $drivers] driver_count driver_low driver_mean driver_high
  set ahead [expr { $driver_low - $macro_latency }]
  if { $least_ahead == "" || $ahead < $least_ahead } {
    set least_ahead $ahead
  }
  puts $stream [format "  %-44s %7.1f  %8d  %7.1f  %7.1f  %7.1f" [get_full_name $macro] $macro_latency \
    $driver_count $driver_mean [expr { $driver_mean - $macro_latency }] $ahead]
}
puts $stream "  (lead: the driving registers' mean latency less the latest of the macro's clock pins;"
puts $stream "  ahead: the same from the earliest driving register)"

# slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts $stream ""
puts $stream [format "  setup WNS %.1f, TNS %.1f; hold WNS %.1f, TNS %.1f" $setup_wns $setup_tns $hold_wns $hold_tns]
puts $stream [format "  hold buffers %d, %.1f um2" $hold_buffers $hold_area]
dict for {class count} $hold_classes {
  puts $stream [format "    before %-22s %5d" $class $count]
}

# one line for the run table
puts $stream ""
puts $stream [format "summary corner=%s insertion=%.1f skew=%.1f slew=%.1f port_offset=%.1f macro_ahead=%.1f setup_wns=%.1f setup_tns=%.1f hold_wns=%.1f hold_tns=%.1f hold_buffers=%d" \
  $corner $register_mean [expr { $register_high - $register_low }] $slew_high $port_offset \
  $least_ahead $setup_wns $setup_tns $hold_wns $hold_tns $hold_buffers]
close $stream

# the worst setup and hold paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)

# every endpoint's worst setup and hold slack, for comparison with sign-off
if { [info exists ::env(REPORT_ENDPOINTS)] && $::env(REPORT_ENDPOINTS) != "" } {
  set endpoints [open $::env(REPORT_ENDPOINTS) w]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      puts $endpoints [join [list $side [get_full_name [$end pin]] [format %.6f [expr { [$end slack] * 1e9 }]]] \t]
    }
  }
  close $endpoints
}
