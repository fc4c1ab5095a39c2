source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  read_spef $::env(RESULTS_DIR)/6_eco.spef
}

proc eco_figures { label } {
  set figures [dict create \
    setup_wns [sta::worst_slack -max] \
    hold_wns [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts [format "ECO %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [dict get $figures setup_wns] [dict get $figures hold_wns] \
    [dict get $figures slew] [dict get $figures capacitance]]
  return $figures
}

eco_extract
set before [eco_figures "before"]
# the round runs while an end is within the flow's margins
if { [dict get $before setup_wns] >= $::env(SETUP_SLACK_MARGIN)
     && [dict get $before hold_wns] >= $::env(HOLD_SLACK_MARGIN)
     && [dict get $before slew] == 0 && [dict get $before capacitance] == 0 } {
  puts "ECO: nothing to repair"
  exit
}

# cells and connections before the round
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs on the extracted parasitics; the unchanged cells stay where they are
remove_fillers
global_route -start_incremental
repair_design_scan_enable
repair_design_helper
repair_timing_helper
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] == [[$inst getMaster] getName]
       && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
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
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract
eco_figures "after"
file delete $::env(RESULTS_DIR)/6_eco.spef
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
