# Macro placement of the deep-queue derivative: the compact derivative's
# script with the plan of deep/flow/geometry.tcl (the TLB macros at the two
# ends of the west edge, the two rows of fakeram7_256x256 queue macros).
source $::env(DEEP_FLOW_DIR)/geometry.tcl

# All pins of these macros are on the left edge of their LEF: MY turns them
# east and R0 keeps them west. place_macro puts the pins on their tracks.
proc macro_place_array { plan key master stem } {
  set macros [floorplan_find_macros $master $stem]
  set expected [dict size [dict get $plan $key]]
  if { [llength $macros] != $expected } {
    utl::error FLW 920 "found [llength $macros] $master macros named $stem, expected $expected"
  }
  set index 0
  foreach inst $macros {
    lassign [dict get $plan $key $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  %-34s %-2s at %8.3f %8.3f  %s" [$inst getName] $orientation \
      [floorplan_um [$box xMin]] [floorplan_um [$box yMin]] $master]
    incr index
  }
  return $macros
}

set plan [floorplan_places]
puts "Macro placement"
macro_place_array $plan tlb fakeram_256x128 u_tlb_ram
macro_place_array $plan dq fakeram7_256x256 u_dq_ram
macro_place_array $plan sem fakeram_256x64 u_sem_ram
macro_place_array $plan cnt fakeregfile_128x64 u_cnt_ram

# no macro may be left for the macro placer
foreach inst [[floorplan_block] getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isFixed] } {
    utl::error FLW 921 "macro [$inst getName] has no place in the floorplan"
  }
}
