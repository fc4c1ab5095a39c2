# Parasitics of one corner, and the SDC of each mode at that corner in plain
# SDC. One corner a session, as sign-off times them: the mean clock arrival
# differs by corner.
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# The layout is extracted here, from the DEF, as sign-off extracts it. The
# place-and-route tool's own extraction of the same layout puts 5 to 10% more
# capacitance on the nets and costs 10 ps of setup at SS. The kit's LEF
# gives the cuts no resistance, and the platform's RC settings give them.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN_NAME)
set stem $::env(VIEWS_DIR)/$design
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef

# Mean clock arrival at the registers, measured under the first mode's
# constraints once the tree is built. Macros and clock gates are no sinks of
# the tree.
set ::clock_tree_built 1
set modes $::env(VIEWS_MODES)
read_sdc [dict get $modes [lindex [dict keys $modes] 0]]
set_propagated_clock [all_clocks]

set skipped {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend skipped [$inst getName]
  }
}
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if { [get_full_name [$pin instance]] in $skipped } {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set early [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
  set late [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]

  # the same registers as the sign-off helper's mean, midway between the two
  set mean [mean_clock_arrival $name]
  if { abs(($early + $late) / 2.0 - $mean) > 0.5 } {
    error [format "%s: registers' mean arrival %.2f ps, against %.2f ps from the helper" $name \
      [expr { ($early + $late) / 2.0 }] $mean]
  }
  dict set arrivals $name [dict create early $early late $late mean $mean]
}

# SDC commands that the hand-off file may hold, and the queries that name
# their objects
set handoff_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
  set_timing_derate set_driving_cell set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_false_path
  set_multicycle_path set_max_delay set_min_delay set_disable_timing set_units
}
set handoff_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

# A command as text. A query's result is its own text in brackets, and
# goes in as it stands.
proc handoff_text { name arguments } {
  set words [list $name]
  foreach argument $arguments {
    if { [string match {\[*\]} $argument] } {
      lappend words $argument
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words " "]
}

proc handoff_query { name args } {
  return "\[[handoff_text $name $args]\]"
}

proc handoff_record { name args } {
  lappend ::handoff_emitted [handoff_text $name $args]
  return ""
}

# The sign-off helper is replaced by numbers: at_mean_arrival marks the port
# delays, which then count from the clock edge at the clock pin.
proc handoff_source { file } {
  if { [file tail $file] != "sdc.tcl" } {
    error "the hand-off SDC cannot take in $file"
  }
  $::handoff_replay alias at_mean_arrival handoff_at_mean_arrival
  $::handoff_replay alias mean_clock_arrival handoff_mean_clock_arrival
  return ""
}

proc handoff_arrival { clock side } {
  if { ![dict exists $::arrivals $clock] } {
    error "no clock $clock in the layout"
  }
  return [dict get $::arrivals $clock $side]
}

proc handoff_at_mean_arrival { clock } {
  handoff_arrival $clock mean
  return [list -clock $clock -mean_arrival_of $clock]
}

proc handoff_mean_clock_arrival { clock args } {
  return [format %.1f [handoff_arrival $clock mean]]
}

# An input arrives later by the mean arrival, and an output is captured later
# by as much, so its delay at the clock pin shrinks by it. Sign-off times the
# arrival at its reference register with the clock path's derates, so -max
# takes the late mean and -min the early one, and a delay that names neither
# becomes two.
proc handoff_port_delay { name args } {
  set words {}
  set values {}
  set clock ""
  set sides {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    if { $word == "-mean_arrival_of" } {
      set clock [lindex $args [incr index]]
    } elseif { $word == "-reference_pin" } {
      error "$name: a reference pin has no plain form"
    } elseif { $word == "-clock" } {
      lappend words $word [lindex $args [incr index]]
    } elseif { $word == "-max" || $word == "-min" } {
      lappend sides [string range $word 1 end]
    } elseif { [string index $word 0] == "-" && ![string is double $word] } {
      lappend words $word
    } else {
      lappend values $word
    }
  }
  if { [llength $values] != 2 } {
    error "$name: expected a delay and a list of ports, got $values"
  }
  lassign $values delay ports
  if { $clock == "" } {
    lappend ::handoff_emitted [handoff_text $name $args]
    return ""
  }
  if { $sides == {} } {
    set sides {max min}
  }
  foreach side $sides {
    set shift [handoff_arrival $clock [dict get {max late min early} $side]]
    if { $name == "set_output_delay" } {
      set shift [expr { -$shift }]
    }
    set value [format %.1f [expr { $delay + $shift }]]
    lappend ::handoff_emitted [handoff_text $name [concat $words -$side $value [list $ports]]]
  }
  return ""
}

# Replays one mode's SDC in a safe interpreter that writes each constraint
# out with its variables and queries spelled out. Comments are kept with
# the paragraphs that still hold a constraint.
proc handoff_write { sdc output header } {
  set ::handoff_replay [interp create -safe]
  foreach name $::handoff_commands {
    $::handoff_replay alias $name handoff_record $name
  }
  foreach name $::handoff_queries {
    $::handoff_replay alias $name handoff_query $name
  }
  foreach name {set_input_delay set_output_delay} {
    $::handoff_replay alias $name handoff_port_delay $name
  }
  $::handoff_replay alias source handoff_source

  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  lappend lines ""

  set text $header
  set paragraph {}
  set kept 0
  set command ""
  foreach line $lines {
    if { $command != "" } {
      append command "\n" $line
    } elseif { [string trim $line] == "" } {
      if { $kept } {
        append text "\n" [join $paragraph "\n"] "\n"
      }
      set paragraph {}
      set kept 0
      continue
    } elseif { [string index [string trim $line] 0] == "#" } {
      lappend paragraph $line
      continue
    } else {
      set command $line
    }
    if { ![info complete $command] } {
      continue
    }
    set ::handoff_emitted {}
    if { [catch { $::handoff_replay eval $command } message] } {
      error "[file tail $sdc]: $message\n  in: $command"
    }
    if { [llength $::handoff_emitted] } {
      lappend paragraph {*}$::handoff_emitted
      set kept 1
    }
    set command ""
  }
  interp delete $::handoff_replay

  set stream [open $output w]
  puts -nonewline $stream $text
  close $stream
}

foreach {mode sdc} $modes {
  set figures [lmap {clock arrival} $arrivals {
    format "%s %.1f ps (early %.1f, late %.1f)" $clock \
      [dict get $arrival mean] [dict get $arrival early] [dict get $arrival late]
  }]
  set header [join [list \
    "# Constraints of $design in mode $mode at corner $corner, for timing the block on its own." \
    "# Written by [info script] from $sdc" \
    "# and the final layout $::env(VIEWS_DEF)." \
    "# Port delays count from the clock edge at the clock pin. The budget of each port counts" \
    "# from the mean clock arrival at the registers, at $corner: [join $figures {; }]." \
    "# An input delay is the budget plus that arrival and an output delay the budget less it," \
    "# with the late arrival in -max and the early one in -min." \
  ] "\n"]
  handoff_write $sdc ${stem}_${mode}_$corner.sdc "$header\n"
}
