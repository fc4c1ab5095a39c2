# Revision C in metal: routes the changed nets and nothing else. The
# router may move wires that stand in its way, so every other routed net is
# held while it runs: the net is marked special, which the router leaves
# alone, and a copy of its wires as special shapes is what the router
# avoids. Afterwards the copies go and the nets are plain again, with the
# wires that they had.
read_db $::env(REVC_INPUT_ODB)
set block [ord::get_db_block]

# Fault injection, for the bad-input test of the two checks below (make
# revc-route-bad) and for nothing else: it does nothing unless
# REVC_ROUTE_FAULT is set. drop_wire takes the wire of the first held net
# away after the route and appends it to the second held net; short adds a
# segment of the first held net's wiring to the second's once both are
# released.
set fault [expr { [info exists ::env(REVC_ROUTE_FAULT)] ? $::env(REVC_ROUTE_FAULT) : "" }]
if { $fault ni {"" drop_wire short} } {
  error "REVC: unknown REVC_ROUTE_FAULT $fault"
}

set changed [dict create]
foreach name [split [string trim [read [open $::env(REVC_NETS)]]] "\n"] {
  if { [$block findNet $name] == "NULL" } {
    error "REVC: no net $name"
  }
  dict set changed $name 1
}

# Every other net with wires is held as special shapes. While both the
# wires and their copies stand, the router's own end-of-route count sees
# each held via twice and reports them; the check after the copies are gone
# is the one that counts.
set held 0
set held_nets {}
set lengths [dict create]
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  dict set lengths [$net getName] [$wire length]
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while { [$itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "REVC: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/revc_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if { $fault == "drop_wire" } {
  set from [lindex $held_nets 0]
  set to [lindex $held_nets 1]
  [$to getWire] append [$from getWire]
  odb::dbWire_destroy [$from getWire]
  puts "REVC: fault drop_wire: the wire of [$from getName] taken away and appended to [$to getName]"
}

set unrouted {}
foreach name [dict keys $changed] {
  if { [[$block findNet $name] getWire] == "NULL" } {
    lappend unrouted $name
  }
}
if { [llength $unrouted] > 0 } {
  error "REVC: nets left without wires: $unrouted"
}
# the held nets are plain again, with their own wires
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set moved 0
foreach net $held_nets {
  if { [$net getWire] == "NULL" || [[$net getWire] length] != [dict get $lengths [$net getName]] } {
    incr moved
  }
}
if { $moved > 0 } {
  error "REVC: $moved held nets have other wires after the route"
}
puts "REVC: [llength $held_nets] held nets released with their own wires"
if { $fault == "short" } {
  set from [lindex $held_nets 0]
  set to [lindex $held_nets 1]
  $itr begin [$from getWire]
  while { [$itr next $shape] } {
    if { ![$shape isVia] && [$shape getDX] != [$shape getDY] } {
      break
    }
  }
  set half [expr { min([$shape getDX], [$shape getDY]) / 2 }]
  set encoder [odb::dbWireEncoder]
  $encoder append [$to getWire]
  $encoder newPath [$shape getTechLayer] ROUTED
  if { [$shape getDX] > [$shape getDY] } {
    set y [expr { [$shape yMin] + $half }]
    $encoder addPoint [expr { [$shape xMin] + $half }] $y
    $encoder addPoint [expr { [$shape xMax] - $half }] $y
  } else {
    set x [expr { [$shape xMin] + $half }]
    $encoder addPoint $x [expr { [$shape yMin] + $half }]
    $encoder addPoint $x [expr { [$shape yMax] - $half }]
  }
  $encoder end
  puts "REVC: fault short: [$to getName] given a segment of [$from getName] on [[$shape getTechLayer] getName] at\
    ([$shape xMin] [$shape yMin]) ([$shape xMax] [$shape yMax])"
}

# the rules on the whole routed block, held wires and new ones together
set check $::env(REPORTS_DIR)/revc_route_check.rpt
file delete -force $check
detailed_route -check_only -output_drc $check -verbose 1
if { ![file exists $check] || [file size $check] > 0 } {
  error "REVC: the router's check finds violations on the routed block, see $check"
}
puts "REVC: the router's check finds no violation on the routed block"
write_db $::env(REVC_OUTPUT_ODB)
