# The count macros' pins are 24 nm squares on M4 at one edge, on the same
# rows as the macro's supply stripes, which start 24 nm inside the pins. The
# router reaches each pin through a via to M5, and where an M5 track lies
# inside the pin column it puts the via there and extends the M4 under it
# for minimum area towards the macro, onto the stripe: shorts and spacing
# faults at every pin on a stripe row. M5 is blocked over such a pin column,
# so that the via takes the track outside it.
proc macro_pin_access_block { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer M5]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] offset count pitch
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }

    # the pin column and the nearest edge of the supply stripes
    set pin_boxes {}
    set supply_edges {}
    set outline [$inst getBBox]
    set mirrored [expr { [$inst getOrient] == "MY" }]
    foreach mterm [$master getMTerms] {
      set supply [expr { [$mterm getSigType] in {POWER GROUND} }]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [[$box getTechLayer] getName] != "M4" } {
            continue
          }
          if { $mirrored } {
            set lx [expr { [$outline xMax] - [$box xMax] }]
            set ux [expr { [$outline xMax] - [$box xMin] }]
          } else {
            set lx [expr { [$outline xMin] + [$box xMin] }]
            set ux [expr { [$outline xMin] + [$box xMax] }]
          }
          if { $supply } {
            lappend supply_edges $lx $ux
          } else {
            lappend pin_boxes [list $lx $ux]
          }
        }
      }
    }
    if { [llength $pin_boxes] == 0 || [llength $supply_edges] == 0 } {
      continue
    }
    set column_lx [tcl::mathfunc::min {*}[lmap box $pin_boxes { lindex $box 0 }]]
    set column_ux [tcl::mathfunc::max {*}[lmap box $pin_boxes { lindex $box 1 }]]
    if { $column_ux - $column_lx > $pitch } {
      continue
    }
    set near 0
    foreach edge $supply_edges {
      if { $edge > $column_lx - $pitch && $edge < $column_ux + $pitch } {
        set near 1
      }
    }

    # an M5 track inside the column
    set track [expr { $offset + int(ceil(double($column_lx - $offset) / $pitch)) * $pitch }]
    if { !$near || $track > $column_ux } {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer $column_lx [$box yMin] $column_ux [$box yMax]
    puts [format "Macro pins: M5 blocked over the pin column of %s at x %.3f um" \
      [$inst getName] [expr { double($column_lx) / $dbu }]]
  }
}
