# Hold buffer chains of a saved stage by the pin that each chain ends at,
# and for the chains into scan inputs, whether the two flip-flops of the
# chain link hang on the same clock leaf net.
read_db $::env(REPORT_ODB)

proc hold_is_buffer { inst } {
  return [string match "hold*" [$inst getName]]
}

proc hold_clock_net { inst } {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    return ""
  }
  return [[$clock getNet] getName]
}

proc hold_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc hold_input_driver { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      foreach driver [[$iterm getNet] getITerms] {
        if { [$driver isOutputSignal] } {
          return [$driver getInst]
        }
      }
    }
  }
  return "NULL"
}

set block [ord::get_db_block]
set buffers 0
set ends [dict create]
set scan_same 0
set scan_apart 0
foreach inst [$block getInsts] {
  if { ![hold_is_buffer $inst] } {
    continue
  }
  incr buffers

  # only the first buffer of a chain: its driver is no hold buffer
  set driver [hold_input_driver $inst]
  if { $driver != "NULL" && [hold_is_buffer $driver] } {
    continue
  }
  set frontier [list $inst]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach buffer $frontier {
      set net [hold_output_net $buffer]
      if { $net == "NULL" } {
        continue
      }
      foreach sink [$net getITerms] {
        if { [$sink isOutputSignal] } {
          continue
        }
        set load [$sink getInst]
        if { [hold_is_buffer $load] } {
          lappend next $load
          continue
        }
        set pin [[$sink getMTerm] getName]
        set kind [expr { $pin in {SI D} ? $pin : "other" }]
        dict incr ends $kind
        if { $pin == "SI" && $driver != "NULL" && [hold_clock_net $driver] != "" } {
          if { [hold_clock_net $driver] == [hold_clock_net $load] } {
            incr scan_same
          } else {
            incr scan_apart
          }
        }
      }
    }
    set frontier $next
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report "$::env(REPORT_ODB): $buffers hold buffers"
dict for {kind count} $ends {
  puts $report [format "  chains ending at %-5s %6d" $kind $count]
}
puts $report [format "  scan links on one clock leaf net %6d, on two %6d" $scan_same $scan_apart]
close $report
