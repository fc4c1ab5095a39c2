# Before the tree: each macro is clocked ahead of its registers, as in
# release 1.0 (flow/macro_clocks.tcl). A macro clock pin behind a clock gate
# is not a sink of the register tree: the gate's clock pin is. The lead then
# goes to the gate's clock pin, longer by the gate's own delay at SS
# (LP_GATE_DELAY ps), so that the macro's pin keeps release 1.0's lead.
source $::env(FLOW_DIR)/macro_clocks.tcl

proc lp_macro_gate { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if { [string match ICG* [get_property $cell ref_name]] } {
      return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  return ""
}

proc lp_macro_clocks_lead { lead gate_delay } {
  set direct 0
  set gated 0
  foreach pin [macro_clock_pins] {
    set gate_clock [lp_macro_gate $pin]
    if { $gate_clock eq "" } {
      set_clock_latency [expr { -$lead }] $pin
      incr direct
    } else {
      set_clock_latency [expr { -($lead + $gate_delay) }] $gate_clock
      puts [format "  %-50s behind %s" [get_full_name $pin] [get_full_name $gate_clock]]
      incr gated
    }
  }
  puts "Macro clocks: $gated clock pins behind a gate, whose gate's clock pin leads the registers by\
    [expr { $lead + $gate_delay }] ps; $direct clock pins without a gate lead by $lead ps"
  if { $direct + $gated == 0 } {
    utl::error FLW 960 "no macro clock pin found"
  }
}

lp_macro_clocks_lead $::env(MACRO_CLOCK_LEAD) $::env(LP_GATE_DELAY)
