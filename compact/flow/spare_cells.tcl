# Spare cells of the compact derivative, created after global placement in
# islands of rows around the logic that a late change is most likely to
# touch. Inputs are tied low in groups, outputs left open, and every cell is
# kept from repair. The set and the islands are in spare_set.tcl.
source $::env(COMPACT_FLOW_DIR)/spare_set.tcl

# centre of the registers whose names match one of the patterns
proc spare_centre { patterns } {
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$inst getBBox]
        set x [expr { $x + [$box xCenter] }]
        set y [expr { $y + [$box yCenter] }]
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 950 "no cell matches $patterns"
  }
  return [list [expr { int($x / $count) }] [expr { int($y / $count) }] $count]
}

# centre of the standard cells that read the outputs of the macros of one
# master: the first gates of the TLB's tag compare
proc spare_reader_centre { master_name } {
  set count 0
  set x 0.0
  set y 0.0
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach reader [[$iterm getNet] getITerms] {
        set cell [$reader getInst]
        if { [$reader isOutputSignal] || [[$cell getMaster] isBlock] || [dict exists $seen [$cell getName]] } {
          continue
        }
        dict set seen [$cell getName] 1
        set box [$cell getBBox]
        set x [expr { $x + [$box xCenter] }]
        set y [expr { $y + [$box yCenter] }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 952 "no standard cell reads a $master_name macro"
  }
  return [list [expr { int($x / $count) }] [expr { int($y / $count) }] $count]
}

proc spare_tie { island index } {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] "spare_${island}_tie_$index"]
  set net [odb::dbNet_create $block "spare_${island}_low_$index"]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  return [list $tie $net]
}

# The island's cells stand in a block of rows around its centre; detailed
# placement legalises them. Flip-flops, when the set has them, are left
# free of dont_touch, since the clock tree builder stops at a dont_touch
# register; their clock is tied low like their other inputs.
proc spare_island { island centre } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr { int(0.270 * $dbu) }]
  set columns 8
  set pitch [expr { int(1.5 * $dbu) }]
  lassign $centre centre_x centre_y
  set cells {}
  set low_nets {}
  set ties 0
  set tied $::spare_tie_inputs
  set index 0
  set kinds {}
  dict for {kind count} $::spare_set {
    lappend kinds ${kind}_ASAP7_75t_R $count
  }
  if { [spare_flop_count] > 0 } {
    lappend kinds $::spare_flop_master [spare_flop_count]
  }
  foreach {master_name count} $kinds {
    set master [[ord::get_db] findMaster $master_name]
    if { $master == "NULL" } {
      utl::error FLW 951 "spare cell $master_name not in the library"
    }
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [odb::dbInst_create $block $master "spare_${island}_$index"]
      set x [expr { $centre_x + (($index % $columns) - $columns / 2) * $pitch }]
      set y [expr { $centre_y + (($index / $columns) - 3) * $row_height }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        if { $tied == $::spare_tie_inputs } {
          lassign [spare_tie $island $ties] tie low
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          lappend low_nets $low
          incr ties
          set tied 0
        }
        [$inst findITerm [$mterm getName]] connect $low
        incr tied
      }
      if { $master_name != $::spare_flop_master } {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      incr index
    }
  }
  foreach net $low_nets {
    $net setDoNotTouch 1
  }
  return [list [llength $cells] $ties]
}

set spare_report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $spare_report "island cells ties x_um y_um cells_found"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {island patterns} $::spare_islands {
  if { $island == "tag_compare" } {
    set centre [spare_reader_centre fakeram_256x128]
  } else {
    set centre [spare_centre $patterns]
  }
  lassign [spare_island $island $centre] cells ties
  puts $spare_report [format "%s %d %d %.1f %.1f %d" $island $cells $ties \
    [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }] [lindex $centre 2]]
}
close $spare_report
puts "Spare cells: [llength [dict keys $::spare_islands]] islands, see $::env(REPORTS_DIR)/spare_cells.txt"
