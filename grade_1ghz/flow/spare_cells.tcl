# One island set: each kind of logic cell that the revision B change placed,
# at a third of its count there, rounded up (KLADNO-CES floorplan, Spare
# cells). No flip-flop: that change added no register.
set ::spare_set {
  INVx1 9
  OA332x1 9
  AND3x1 4
  OR2x2 4
  OA222x2 4
  OAI22x1 3
  AND2x2 1
  AO32x1 1
  NOR2x1 1
  AO21x1 1
  OR2x4 1
  INVx3 1
  AO22x1 1
  AO332x1 1
  OR5x1 1
}
set ::spare_tie_inputs 16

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

proc spare_tie { island index } {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] "spare_${island}_tie_$index"]
  set net [odb::dbNet_create $block "spare_${island}_low_$index"]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  return [list $tie $net]
}

# The island's cells stand in a block of rows around its centre. Inputs are
# tied low in groups, outputs left open, and every cell is kept from repair.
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
  dict for {kind count} $::spare_set {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
    if { $master == "NULL" } {
      utl::error FLW 951 "spare cell ${kind}_ASAP7_75t_R not in the library"
    }
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [odb::dbInst_create $block $master "spare_${island}_$index"]
      set x [expr { $centre_x + (($index % $columns) - $columns / 2) * $pitch }]
      set y [expr { $centre_y + (($index / $columns) - 3) * $row_height }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT" } {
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
      $inst setDoNotTouch 1
      lappend cells $inst
      incr index
    }
  }
  foreach net $low_nets {
    $net setDoNotTouch 1
  }
  return [list [llength $cells] $ties]
}

# islands by the logic that a late change is most likely to touch
set spare_islands [list \
  tlb [list "u_tlb.lookup_*_q*" "u_tlb.fault_*"] \
  chunkers_01 [list "gen_engine\\\[0\\\].u_chunker.*" "gen_engine\\\[1\\\].u_chunker.*"] \
  chunkers_23 [list "gen_engine\\\[2\\\].u_chunker.*" "gen_engine\\\[3\\\].u_chunker.*"] \
  chunkers_45 [list "gen_engine\\\[4\\\].u_chunker.*" "gen_engine\\\[5\\\].u_chunker.*"] \
  chunkers_67 [list "gen_engine\\\[6\\\].u_chunker.*" "gen_engine\\\[7\\\].u_chunker.*"] \
  completion [list "u_cpl.*"]]

set spare_report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $spare_report "island cells ties x_um y_um logic_cells_found"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {island patterns} $spare_islands {
  set centre [spare_centre $patterns]
  lassign [spare_island $island $centre] cells ties
  puts $spare_report [format "%s %d %d %.1f %.1f %d" $island $cells $ties \
    [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }] [lindex $centre 2]]
}
close $spare_report
puts "Spare cells: [llength [dict keys $spare_islands]] islands, see $::env(REPORTS_DIR)/spare_cells.txt"
