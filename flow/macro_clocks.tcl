# The macros need 50 ps of hold at every input. Each macro is clocked ahead of
# the registers that drive it: a negative latency on its clock pins asks the
# tree builder for that lead, which it builds as skew in the tree and then
# removes from the pins (-latency_as_skew in CTS_ARGS). The lead is set at the
# slow corner and shrinks with the cell delays at the others.
proc macro_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock == true && direction == input"] {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clocks_lead { lead } {
  set pins [macro_clock_pins]
  foreach pin $pins {
    set_clock_latency [expr { -$lead }] $pin
  }
  puts "Macro clocks: [llength $pins] clock pins to lead the registers by $lead ps"
}
