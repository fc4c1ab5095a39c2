# Pins of the deep-queue derivative: release 1.0's edges and order, by the
# compact derivative's rules, with the regions of deep/flow/geometry.tcl.
source $::env(DEEP_FLOW_DIR)/geometry.tcl

# bits of a bus in ascending order, or the scalar port itself
proc pin_bits { pattern } {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
      lappend bits [list $base $index $name]
    } else {
      lappend bits [list $name -1 $name]
    }
  }
  set names {}
  foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
    lappend names [lindex $bit 2]
  }
  return $names
}

# one bit of a bus by its index
proc pin_bit { base index } {
  return "${base}\[${index}\]"
}

# Spread the pins evenly over begin..end along an edge, alternating over
# the given layers, and fix them on the die boundary.
proc pin_spread { names edge begin end layers } {
  lassign [floorplan_die_box] die_lx die_ly die_ux die_uy
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($end - $begin) / double($count) }]
  set index 0
  foreach name $names {
    set along [expr { $begin + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      north { set location [list $along $die_uy] }
      south { set location [list $along $die_ly] }
      west { set location [list $die_lx $along] }
      east { set location [list $die_ux $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set plan [floorplan_places]
set vertical $::env(PIN_LAYERS_NORTH_SOUTH)

# north: faults west, ingress over the queue macros, semaphores east
lassign [dict get $plan north_flt] begin end
pin_spread [pin_bits {flt_*}] north $begin $end $vertical
lassign [dict get $plan north_ing] begin end
pin_spread [pin_bits {ing_*}] north $begin $end $vertical
lassign [dict get $plan north_sem] begin end
pin_spread [pin_bits {sem_*}] north $begin $end $vertical

# south: eight equal slices, engine 0 at the west, a gap at each border
lassign [dict get $plan south] south_begin south_end
set engines [llength [get_ports {eng_chunk_valid*}]]
set chunk_width [expr { [llength [get_ports {eng_chunk_data*}]] / $engines }]
set cpl_width [expr { [llength [get_ports {eng_cpl_data*}]] / $engines }]
set slice [expr { ($south_end - $south_begin) / double($engines) }]
set border [expr { 0.02 * $slice }]
for { set engine 0 } { $engine < $engines } { incr engine } {
  set names [list [pin_bit eng_chunk_valid $engine]]
  for { set bit 0 } { $bit < $chunk_width } { incr bit } {
    lappend names [pin_bit eng_chunk_data [expr { $chunk_width * $engine + $bit }]]
  }
  lappend names [pin_bit eng_chunk_ready $engine]
  lappend names [pin_bit eng_cpl_valid $engine]
  for { set bit 0 } { $bit < $cpl_width } { incr bit } {
    lappend names [pin_bit eng_cpl_data [expr { $cpl_width * $engine + $bit }]]
  }
  set begin [expr { $south_begin + $engine * $slice + $border }]
  set end [expr { $south_begin + ($engine + 1) * $slice - $border }]
  pin_spread $names south $begin $end $vertical
}

# West: the MMU port on a layer above the TLB macros' M1 to M4 blockage,
# centred on the gap between the TLB macros, four tracks a pin.
set names [pin_bits {mmu_*}]
lassign [dict get $plan west] gap_ly gap_uy
set pitch [expr { 4 * [floorplan_um [[[ord::get_db_tech] findLayer [lindex $::env(PIN_LAYERS_WEST) 0]] getPitch]] }]
set length [expr { [llength $names] * $pitch }]
set centre [expr { ($gap_ly + $gap_uy) / 2.0 }]
pin_spread $names west [expr { $centre - $length / 2.0 }] [expr { $centre + $length / 2.0 }] $::env(PIN_LAYERS_WEST)

# east: scan ports in pairs of one chain, with clock, reset and scan enable
# in the middle of the row
set scan_in [pin_bits {scan_in*}]
set scan_out [pin_bits {scan_out*}]
set chains [llength $scan_in]
set names {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { $chain == $chains / 2 } {
    lappend names rst_n clk scan_en
  }
  lappend names [lindex $scan_in $chain] [lindex $scan_out $chain]
}
lassign [dict get $plan east] begin end
pin_spread $names east $begin $end $::env(PIN_LAYERS_EAST)

# every port has its pin, fixed, so that the flow's pin placer leaves it
set unplaced 0
foreach bterm [[floorplan_block] getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    incr unplaced
  }
}
puts "Pins: [llength [[floorplan_block] getBTerms]] ports, $unplaced unplaced"
