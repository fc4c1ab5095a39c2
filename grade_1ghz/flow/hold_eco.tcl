source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc hold_eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_hold_eco.spef
  read_spef $::env(RESULTS_DIR)/6_hold_eco.spef
}

# The ECO round's hold repair can leave ends that it will not buffer
# (RSZ-0064), most of them the MMU pin registers, whose window between setup
# at SS and hold at FF is a few ps wide. Each end still under the hold
# margin is tried with one delay cell of each kind ahead of its pin, the
# fastest first, and keeps the first that brings its hold to
# HOLD_ECO_TARGET with its setup at the setup margin or more, or at
# HOLD_ECO_SETUP_FLOOR on a path from an input port; an end that no cell
# serves is left as it was and reported.
hold_eco_extract
set margin $::env(HOLD_SLACK_MARGIN)
set ends {}
foreach end [find_timing_paths -path_delay min -slack_max [expr { max($margin, $::env(HOLD_ECO_TARGET)) }] \
  -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if { [get_property $pin direction] != "input" } {
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  set floor $::env(SETUP_SLACK_MARGIN)
  if { [llength [get_ports -quiet $start]] > 0 } {
    set floor $::env(HOLD_ECO_SETUP_FLOOR)
  }
  lappend ends [list [get_full_name $pin] $floor]
}
puts "Hold ECO: [llength $ends] ends under $margin ps"

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

proc hold_eco_undo { name } {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set buffer "NULL"
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set buffer [$other getInst]
    }
  }
  set input_net [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set inserted 0
set index 0
foreach item $ends {
  lassign $item name floor
  set hold_before [get_property [get_pins $name] slack_min]
  set setup_before [get_property [get_pins $name] slack_max]
  set kept ""
  foreach cell $::env(HOLD_ECO_CELLS) {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    incr index
    set hold [get_property [get_pins $name] slack_min]
    set setup [get_property [get_pins $name] slack_max]
    if { $hold >= $::env(HOLD_ECO_TARGET) && $setup >= $floor } {
      set kept $cell
      break
    }
    hold_eco_undo $name
  }
  if { $kept == "" } {
    puts [format "Hold ECO: %s left at %.1f ps, setup %.1f ps" $name $hold_before $setup_before]
    continue
  }
  puts [format "Hold ECO: %s from %.1f to %.1f ps with one %s, setup %.1f to %.1f ps" \
    $name $hold_before $hold $kept $setup_before $setup]
  incr inserted
}

# the new cells are placed with every other cell locked
foreach inst [$block getInsts] {
  if { [dict exists $placed [$inst getName]] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# nets of the new cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $placed [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Hold ECO: $inserted delay cells, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_hold_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

hold_eco_extract
puts [format "Hold ECO after: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
file delete $::env(RESULTS_DIR)/6_hold_eco.spef
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
