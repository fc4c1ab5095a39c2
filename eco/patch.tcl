read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# edit commands of the generated list; every edited net is noted for routing
set eco_cells {}
set eco_nets [dict create]

proc eco_find_cell { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "ECO: no cell $name"
  }
  return $inst
}

proc eco_find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_add_net { name } {
  odb::dbNet_create $::block $name
  dict set ::eco_nets $name 1
}

proc eco_add_cell { name master } {
  set lib_master [$::db findMaster $master]
  if { $lib_master == "NULL" } {
    error "ECO: no master $master"
  }
  lappend ::eco_cells [odb::dbInst_create $::block $lib_master $name]
}

proc eco_connect { cell pin net } {
  set iterm [[eco_find_cell $cell] findITerm $pin]
  if { $iterm == "NULL" } {
    error "ECO: no pin $cell/$pin"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set ::eco_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_find_net $net]
  dict set ::eco_nets $net 1
}

proc eco_remove_cell { name } {
  set inst [eco_find_cell $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set ::eco_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_remove_net { name } {
  set net [eco_find_net $name]
  if { [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0 } {
    error "ECO: net $name still has pins"
  }
  odb::dbNet_destroy $net
  dict unset ::eco_nets $name
}

source $::env(ECO_EDITS)
global_connect

# A new cell starts at the mean of the centres of its nets, each net taken
# at the centre of its other pins; the placer then legalizes it.
proc pin_centre { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set core [$block getCoreArea]
set centre [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
set new_cells [dict create]
foreach inst $eco_cells {
  dict set new_cells [$inst getName] 1
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $eco_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      set net_x 0
      set net_y 0
      set pins 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst || ([dict exists $new_cells [$other_inst getName]] && $round == 0) } {
          continue
        }
        lassign [pin_centre $other] x y
        incr net_x $x
        incr net_y $y
        incr pins
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr net_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr net_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr pins
      }
      if { $pins > 0 } {
        incr sum_x [expr { $net_x / $pins }]
        incr sum_y [expr { $net_y / $pins }]
        incr count
      }
    }
    if { $count == 0 } {
      lassign $centre x y
    } else {
      set x [expr { $sum_x / $count }]
      set y [expr { $sum_y / $count }]
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]
    $inst setPlacementStatus PLACED
  }
}

# the new cells and the edited nets, for the steps that follow
set file [open $::env(ECO_CELLS) w]
foreach inst $eco_cells {
  puts $file [$inst getName]
}
close $file
set file [open $::env(ECO_NETS) w]
foreach name [dict keys $eco_nets] {
  puts $file $name
}
close $file
puts "ECO: [llength $eco_cells] cells added, [dict size $eco_nets] nets edited"
write_db $::env(ECO_OUTPUT_ODB)
