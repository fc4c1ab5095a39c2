# The compact derivative's floorplan step: the outline from the synthesized
# cells, the spare set and the macros at FLOORPLAN_UTILISATION, by the rule
# of release 1.0 (KLADNO-CES floorplan, Outline). Once derived, the outline
# is written into compact/flow/config.mk and kept.
source $::env(COMPACT_FLOW_DIR)/geometry.tcl

# outline from the synthesized cells and macros
set outline [floorplan_outline]
set width [dict get $outline width]
set height [dict get $outline height]
set margin_x [dict get $outline margin_x]
set margin_y [dict get $outline margin_y]
set derived_core [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
set derived_die [format "0 0 %.3f %.3f" [expr { $width + 2 * $margin_x }] [expr { $height + 2 * $margin_y }]]

puts "Outline derivation"
puts [format "  standard cells     %10.1f um2" [dict get $outline cell_area]]
puts [format "  spare cells        %10.1f um2" [dict get $outline spare_area]]
puts [format "  macros (%2d)        %10.1f um2" [dict get $outline macro_count] [dict get $outline macro_area]]
puts [format "  target utilisation %10.1f %%" $::env(FLOORPLAN_UTILISATION)]
puts [format "  core               %10.3f x %.3f um, aspect %.3f" $width $height [expr { $width / $height }]]
puts [format "  utilisation        %10.2f %%" [dict get $outline utilisation]]
puts [format "  die margin         %10.3f x %.3f um" $margin_x $margin_y]
puts "  CORE_AREA $derived_core"
puts "  DIE_AREA  $derived_die"

# the outline in compact/flow/config.mk wins over the derived one
if { [env_var_exists_and_non_empty CORE_AREA] && [env_var_exists_and_non_empty DIE_AREA] } {
  puts "  frozen outline kept: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
} else {
  set ::env(CORE_AREA) $derived_core
  set ::env(DIE_AREA) $derived_die
}

# The fault queue keeps bit 2 of each entry's code, which revision C reads
# no more, since its RTL marks the queue keep (KLADNO-CES specification,
# Revision C). The floorplan step's sweep of unread logic would remove those
# registers, so they are held here and released before the scan swap
# (compact/flow/scan_swap.tcl).
# A cell is read when one of its outputs reaches a port or a macro, through
# any number of cells; the registers among the other cells are the ones
# held. The walk goes backwards from the ports and the macros' inputs.
proc compact_unread_cells { } {
  set read [dict create]
  set work {}
  foreach net [[ord::get_db_block] getNets] {
    set sink 0
    if { [llength [$net getBTerms]] > 0 } {
      set sink 1
    } else {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
          set sink 1
          break
        }
      }
    }
    if { $sink } {
      lappend work $net
    }
  }
  while { [llength $work] > 0 } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [dict exists $read [$inst getName]] } {
        continue
      }
      dict set read [$inst getName] 1
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend work [$input getNet]
        }
      }
    }
  }
  set unread [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] && ![dict exists $read [$inst getName]] } {
      dict set unread [$inst getName] $inst
    }
  }
  return $unread
}

set ::compact_kept {}
dict for {name inst} [compact_unread_cells] {
  if { [string match "u_cpl.fault_entry*" $name] && [$inst findITerm CLK] != "NULL" } {
    $inst setDoNotTouch 1
    lappend ::compact_kept $name
  }
}
puts "Kept fault queue registers that nothing reads: [llength $::compact_kept]"
if { [llength $::compact_kept] != 8 } {
  error "expected 8 unread fault queue code registers, found [llength $::compact_kept]"
}
