# One hand-off SDC in a plain timing session, with the views alone: the
# netlist, its parasitics and the Liberty of one corner
package require json

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)

set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failures 0
puts "views-check [file tail $sdc], mode $mode, corner $corner"

# A parent's session has none of the project's files, so a file that the SDC
# sources fails here even where it exists on this machine.
rename ::source ::check_source
proc ::source { args } {
  error "source [lindex $args end]: the SDC reads a file outside the hand-off"
}
sta::redirect_string_begin
set load_failed [catch { read_sdc $sdc } message]
set warnings [sta::redirect_string_end]
rename ::source {}
rename ::check_source ::source

if { $load_failed } {
  puts "FAIL  load: [lindex [split $message \n] 0]"
  incr failures
}
foreach line [split $warnings "\n"] {
  if { [regexp {^(Warning|Error)} $line] } {
    puts "FAIL  load: $line"
    incr failures
  }
}
if { $load_failed || $failures } {
  puts "views-check FAIL: [file tail $sdc] does not load ($failures)"
  exit 1
}
puts "pass  load: no error and no unmatched name"
set_propagated_clock [all_clocks]

# worst slack at the registers and macros, and at the outputs
set worst [dict create]
foreach {side check} {max setup min hold} {
  dict set worst $check ""
  dict set worst output_$check ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set key [expr { [[$end pin] is_top_level_port] ? "output_$check" : $check }]
    set slack [expr { [$end slack] * 1e12 }]
    if { [dict get $worst $key] == "" || $slack < [dict get $worst $key] } {
      dict set worst $key $slack
    }
  }
}

# sign-off's slack of the same mode and corner, in ns in its report
set stream [open $::env(CHECK_SIGNOFF_REPORT)]
set report [json::json2dict [read $stream]]
close $stream
set signoff [dict create]
foreach item [dict get $report checks slack items] {
  lassign [split [dict get $item name] /] check item_mode item_corner
  if { $item_mode == $mode && $item_corner == $corner && [dict exists $worst $check] } {
    dict set signoff $check [expr { [lindex [dict get $item text] 0] * 1000.0 }]
  }
}

set tolerance $::env(CHECK_TOLERANCE)
foreach check {setup output_setup hold output_hold} {
  set here [dict get $worst $check]
  if { ![dict exists $signoff $check] } {
    puts "FAIL  $check: sign-off reports no $check/$mode/$corner"
    incr failures
    continue
  }
  set there [dict get $signoff $check]
  if { $here == "" } {
    puts [format "FAIL  %-13s no path here, %.1f ps at sign-off" $check $there]
    incr failures
    continue
  }
  set difference [expr { $here - $there }]
  set verdict [expr { abs($difference) <= $tolerance ? "pass" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "%-4s  %-13s %8.1f ps, sign-off %8.1f ps, difference %+6.1f ps (at most %s)" \
    $verdict $check $here $there $difference $tolerance]
}

# endpoints and register clock pins left untimed, against sign-off's counts
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock
set text [sta::redirect_string_end]
set untimed [dict create endpoints 0 clock 0]
foreach line [split $text "\n"] {
  if { [regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count] } {
    dict set untimed endpoints $count
  } elseif { [regexp {There (?:are|is) (\d+) register/latch pins? with no clock} $line -> count] } {
    dict set untimed clock $count
  } elseif { [regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> count] } {
    # Spare flip-flops stand with their clocks tied low (the compact
    # derivative's islands); those pins, and no others, may be unclocked.
    set tied 0
    foreach pin [get_pins -quiet spare_*/CLK] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" && [string match "spare_*_low_*" [get_full_name $net]] } {
        incr tied
      }
    }
    if { $count == $tied } {
      puts "pass  unclocked: $count register clock pins, all spare flip-flops' clocks tied low"
    } else {
      puts "FAIL  unclocked: $count register clock pins, of which $tied are spare flip-flops' tied clocks"
      incr failures
    }
  } elseif { [string trim $line] != "" } {
    puts "FAIL  check_setup: unread line: $line"
    incr failures
  }
}
foreach {check label} {endpoints "unconstrained endpoints" clock "register clock pins without a clock"} {
  set here [dict get $untimed $check]
  set there ""
  foreach item [dict get $report checks constrained items] {
    if { [dict get $item name] == "$check/$mode" } {
      set there [lindex [dict get $item text] 0]
    }
  }
  if { $there == "" } {
    puts "FAIL  $check: sign-off reports no $check/$mode"
    incr failures
  } elseif { $here != $there } {
    puts "FAIL  $check: $here $label, sign-off $there"
    incr failures
  } else {
    puts "pass  $check: $here $label, as at sign-off"
  }
}

# the corner's Liberty model: it loads, and has a pin for every port
set model $::env(CHECK_MODEL)
if { $model != "" } {
  sta::redirect_string_begin
  set model_failed [catch { read_liberty $model } message]
  set warnings [sta::redirect_string_end]
  set model_pins [dict create]
  foreach pin [get_lib_pins -quiet */$::env(DESIGN_NAME)/*] {
    if { ![$pin is_bus] } {
      dict set model_pins [get_name $pin] 1
    }
  }
  set missing [lmap port [get_ports *] {
    if { [dict exists $model_pins [get_name $port]] } { continue }
    get_name $port
  }]
  set problems [regexp -all -line {^(Warning|Error)} $warnings]
  if { $model_failed || $problems || [dict size $model_pins] == 0 || [llength $missing] } {
    puts [format "FAIL  model %s: %s, %d warnings, %d pins, %d ports missing (%s)" [file tail $model] \
      [expr { $model_failed ? $message : "read" }] $problems [dict size $model_pins] [llength $missing] \
      [lrange $missing 0 4]]
    incr failures
  } else {
    puts [format "pass  model %s: %d pins for the %d ports" [file tail $model] \
      [dict size $model_pins] [llength [get_ports *]]]
  }
}

if { $failures } {
  puts "views-check FAIL: [file tail $sdc] ($failures)"
  exit 1
}
puts "views-check pass: [file tail $sdc]"
