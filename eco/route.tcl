read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

set nets {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] "\n"] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    lappend nets $net
  }
}

# The nets were edited in an earlier session, so each is disconnected from
# one pin and connected again: the incremental global route then takes it up.
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm != "" } {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
puts "ECO: [llength $nets] nets routed again"

# A pin without an access point (DRT-1231) can stop the router on a net that
# was not edited. The nets that its message names lose their wires as well,
# or every signal net where it names none, and the route runs again on the
# guides.
set report $::env(REPORTS_DIR)/eco_3_route_drc.rpt
if { [catch { detailed_route -output_drc $report -verbose 1 } message] } {
  if { ![string match "*DRT-1231*" $message] } {
    error $message
  }
  puts "ECO: $message"
  set again {}
  foreach word [regexp -all -inline {[^ ]+} $message] {
    set net [$block findNet [string trim $word ".,;:'\""]]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend again $net
    }
  }
  if { [llength $again] == 0 } {
    foreach net [$block getNets] {
      if { ![$net isSpecial] } {
        lappend again $net
      }
    }
  }
  foreach net $again {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $again] nets lose their wires for a second route"
  detailed_route -output_drc $report -verbose 1
}

write_db $::env(ECO_OUTPUT_ODB)
