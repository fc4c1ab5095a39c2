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

# centre of the standard cells that read the outputs of one macro instance
proc spare_reader_centre { macro_name } {
  set macro [[ord::get_db_block] findInst $macro_name]
  if { $macro == "NULL" } {
    utl::error FLW 952 "no macro $macro_name"
  }
  set count 0
  set x 0.0
  set y 0.0
  set seen [dict create]
  foreach iterm [$macro getITerms] {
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
  if { $count == 0 } {
    utl::error FLW 953 "no standard cell reads $macro_name"
  }
  return [list [expr { int($x / $count) }] [expr { int($y / $count) }] $count]
}

# An island stands on rows: where its centre falls on a macro or a halo, it
# moves to the nearest point of the core, on a 0.5 um grid, that is at
# least 4 um clear of every macro's halo; more than 30 um away stops the
# flow, since the island would then serve other logic than its own.
proc spare_free_point { x y clearance } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keep [expr { int(($::env(MACRO_HALO) + $clearance) * $dbu) }]
  set core [[ord::get_db_block] getCoreArea]
  if { $x < [$core xMin] + $keep || $x > [$core xMax] - $keep || $y < [$core yMin] + $keep || $y > [$core yMax] - $keep } {
    return 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] - $keep && $x < [$box xMax] + $keep && $y > [$box yMin] - $keep && $y < [$box yMax] + $keep } {
      return 0
    }
  }
  return 1
}

proc spare_place_centre { island centre } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $centre x y count
  if { [spare_free_point $x $y 4.0] } {
    return [list $x $y $count 0.0]
  }
  set step [expr { int(0.5 * $dbu) }]
  set best {}
  for { set radius 1 } { $radius <= 60 && $best == {} } { incr radius } {
    for { set i -$radius } { $i <= $radius } { incr i } {
      foreach { dx dy } [list $i -$radius $i $radius -$radius $i $radius $i] {
        set px [expr { $x + $dx * $step }]
        set py [expr { $y + $dy * $step }]
        if { [spare_free_point $px $py 4.0] } {
          set distance [expr { hypot($dx, $dy) * 0.5 }]
          if { $best == {} || $distance < [lindex $best 2] } {
            set best [list $px $py $distance]
          }
        }
      }
    }
  }
  if { $best == {} || [lindex $best 2] > 30.0 } {
    utl::error FLW 954 [format "spare island %s: no free rows within 30 um of its centre %.1f %.1f um" $island \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  return [list [lindex $best 0] [lindex $best 1] $count [lindex $best 2]]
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
puts $spare_report "island cells ties x_um y_um cells_found moved_um"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {island patterns} $::spare_islands {
  if { [lindex $patterns 0] == "readers" } {
    set centre [spare_reader_centre [lindex $patterns 1]]
  } else {
    set centre [spare_centre $patterns]
  }
  set centre [spare_place_centre $island $centre]
  lassign [spare_island $island $centre] cells ties
  puts $spare_report [format "%s %d %d %.1f %.1f %d %.1f" $island $cells $ties \
    [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }] [lindex $centre 2] \
    [lindex $centre 3]]
}
close $spare_report
puts "Spare cells: [llength [dict keys $::spare_islands]] islands, see $::env(REPORTS_DIR)/spare_cells.txt"
