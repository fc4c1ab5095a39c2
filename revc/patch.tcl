# Revision C in metal: the edit list of revc/spares.py on the grade's final
# database. Only connections change: no cell is added, removed, moved or
# resized. Every net that gains or loses a pin loses its wires, and is
# listed for routing.
read_db $::env(REVC_INPUT_ODB)
set block [ord::get_db_block]
set changed [dict create]
set used {}
set cells_before [llength [$block getInsts]]

proc revc_find_cell { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "REVC: no cell $name"
  }
  return $inst
}

proc revc_find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    error "REVC: no net $name"
  }
  return $net
}

proc revc_add_net { name } {
  if { [$::block findNet $name] != "NULL" } {
    error "REVC: net $name exists already"
  }
  odb::dbNet_create $::block $name
  dict set ::changed $name 1
}

# A spare's inputs leave their tie nets; its output has no net yet.
proc revc_use_spare { name } {
  if { ![string match "spare_*" $name] || [string match "spare_*_tie_*" $name] } {
    error "REVC: $name is no spare cell"
  }
  set inst [revc_find_cell $name]
  $inst setDoNotTouch 0
  lappend ::used $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { ![string match "spare_*_low_*" [$net getName]] } {
      error "REVC: spare $name is in use already, on [$net getName]"
    }
    dict set ::changed [$net getName] 1
    $net setDoNotTouch 0
    $iterm disconnect
  }
}

# A gate that the change leaves without loads is used again: all its pins
# leave their nets first.
proc revc_use_freed { name } {
  set inst [revc_find_cell $name]
  if { [string match "spare_*" $name] } {
    error "REVC: $name is a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    dict set ::changed [$net getName] 1
    $iterm disconnect
  }
}

# A gate whose output net the patch now drives lets go of it.
proc revc_release_output { name } {
  set inst [revc_find_cell $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      dict set ::changed [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
}

proc revc_connect { cell pin net } {
  set iterm [[revc_find_cell $cell] findITerm $pin]
  if { $iterm == "NULL" } {
    error "REVC: no pin $cell/$pin"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    if { [$old getName] == $net } {
      return
    }
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [revc_find_net $net]
  dict set ::changed $net 1
}

set dead {}
proc revc_leave_dead { name } {
  lappend ::dead [revc_find_cell $name]
}

source $::env(REVC_EDITS)

# A net left with a driver and no load is taken away, and its driver's
# output is left open as a spare's is: the outputs of gates that drive
# nothing any more, and tie cells whose spares are all in use. Chains of
# such gates keep their inner nets, so that no input is left open.
proc loads_of { net } {
  set count 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc drivers_of { net } {
  set count 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

set freed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net == "NULL" || [loads_of $net] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] } {
      if { ![string match "spare_*_tie_*" [$inst getName]] } {
        error "REVC: net $name of kept cell [$inst getName] has no load"
      }
      # a tie cell whose spares are all in use stays kept, its output open
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch 1
    } else {
      $iterm disconnect
    }
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  dict unset changed $name
  incr freed
}
foreach inst $dead {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [loads_of [$iterm getNet]] == 0 } {
      set net [$iterm getNet]
      dict unset changed [$net getName]
      $iterm disconnect
      odb::dbNet_destroy $net
      incr freed
    }
  }
}

# A gate left without loads whose input lost its driver, because the gate
# that drove it is used again, takes on that input the net of another of its
# own inputs: it stays without loads, and no input is left open.
proc nearest_tie_net { inst } {
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach tie [$::block getInsts] {
    if { ![string match "spare_*_tie_*" [$tie getName]] } {
      continue
    }
    set net [[$tie findITerm L] getNet]
    if { $net == "NULL" } {
      continue
    }
    lassign [$tie getLocation] tx ty
    set distance [expr { abs($tx - $x) + abs($ty - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "REVC: no tie net is left for [$inst getName]"
  }
  $best setDoNotTouch 0
  return $best
}

set dead_names [dict create]
foreach inst $dead {
  dict set dead_names [$inst getName] 1
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net == "NULL" || [drivers_of $net] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![dict exists $dead_names [$inst getName]] } {
      error "REVC: net $name lost its driver but feeds [$inst getName], which is in use"
    }
    set other "NULL"
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] != "NULL" && [$candidate getNet] != $net
           && [drivers_of [$candidate getNet]] == 1 } {
        set other [$candidate getNet]
        break
      }
    }
    if { $other == "NULL" } {
      # none: the input is tied low at the nearest spare tie cell, as a
      # spare's inputs are
      set other [nearest_tie_net $inst]
    }
    $iterm disconnect
    $iterm connect $other
    dict set changed [$other getName] 1
  }
  dict unset changed $name
  odb::dbNet_destroy $net
  incr freed
}

# no input of a signal cell may be left open
foreach name [dict keys $changed] {
  set drivers [drivers_of [revc_find_net $name]]
  if { $drivers != 1 } {
    error "REVC: net $name has $drivers drivers"
  }
}
if { [llength [$block getInsts]] != $cells_before } {
  error "REVC: the number of cells changed"
}

# the spares in use stay kept from repair, as they were, and so do the tie
# nets that still hold spares' inputs
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if { [string match "spare_*_low_*" [$net getName]] && [loads_of $net] > 0 } {
    $net setDoNotTouch 1
  }
}

# the changed nets are routed again
foreach name [dict keys $changed] {
  set wire [[revc_find_net $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set file [open $::env(REVC_NETS) w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
puts "REVC: [dict size $changed] nets changed, $freed nets taken away, [llength $dead] gates left without loads"

write_db $::env(REVC_OUTPUT_ODB)
