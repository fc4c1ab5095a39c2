# lengths in microns

proc floorplan_block { } {
  return [ord::get_db_block]
}

proc floorplan_dbu { } {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc floorplan_um { value } {
  return [expr { double($value) / [floorplan_dbu] }]
}

proc floorplan_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return $site
    }
  }
  utl::error FLW 901 "site $::env(PLACE_SITE) not found"
}

proc floorplan_row_height { } {
  return [floorplan_um [[floorplan_site] getHeight]]
}

proc floorplan_site_width { } {
  return [floorplan_um [[floorplan_site] getWidth]]
}

# round down or up to a multiple of step, counted from origin
proc floorplan_snap_down { value step { origin 0.0 } } {
  set count [expr { floor(($value - $origin) / $step + 1e-6) }]
  return [expr { $origin + $count * $step }]
}

proc floorplan_snap_up { value step { origin 0.0 } } {
  set count [expr { ceil(($value - $origin) / $step - 1e-6) }]
  return [expr { $origin + $count * $step }]
}

proc floorplan_master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 902 "master $name not found"
  }
  return [list [floorplan_um [$master getWidth]] [floorplan_um [$master getHeight]]]
}

# index of an instance in its array, such as 3 in u_dq.u_dq_ram[3].u_macro
proc floorplan_instance_index { name stem } {
  set plain [string map {\\ ""} $name]
  if { [regexp "${stem}\\D*?(\\d+)" $plain -> index] } {
    return $index
  }
  if { [regexp "(\\d+)\\D*${stem}" $plain -> index] } {
    return $index
  }
  return -1
}

# macros of one array, found by master and instance name, in index order
proc floorplan_find_macros { master_name stem } {
  set found {}
  foreach inst [[floorplan_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$master getName] != $master_name } {
      continue
    }
    if { [string first $stem [$inst getName]] < 0 } {
      continue
    }
    lappend found [list [floorplan_instance_index [$inst getName] $stem] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# areas of the standard cells and of the macros in the netlist
proc floorplan_design_area { } {
  set cell_area 0.0
  set macro_area 0.0
  set macro_count 0
  foreach inst [[floorplan_block] getInsts] {
    set master [$inst getMaster]
    set area [expr { [floorplan_um [$master getWidth]] * [floorplan_um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      incr macro_count
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  return [dict create cell_area $cell_area macro_area $macro_area macro_count $macro_count]
}

# core and die from the target utilisation and aspect, on the row and site grid
proc floorplan_outline { } {
  set area [floorplan_design_area]
  set used [expr { [dict get $area cell_area] + [dict get $area macro_area] }]
  set target [expr { $::env(FLOORPLAN_UTILISATION) / 100.0 }]
  set aspect $::env(FLOORPLAN_ASPECT)
  set core_area [expr { $used / $target }]

  set row [floorplan_row_height]
  set site [floorplan_site_width]
  set width [floorplan_snap_up [expr { sqrt($core_area * $aspect) }] $site]
  set height [floorplan_snap_up [expr { $width / $aspect }] $row]

  # the two TLB macros stack on the west edge with a channel between them
  lassign [floorplan_master_size fakeram_256x128] tlb_width tlb_height
  set least_height [expr { 2 * $tlb_height + 2 * $::env(MACRO_HALO) + 4 * $row }]
  if { $height < $least_height } {
    utl::warn FLW 903 "core height $height um is below the TLB stack's $least_height um; raised"
    set height [floorplan_snap_up $least_height $row]
    set width [floorplan_snap_up [expr { $height * $aspect }] $site]
  }

  set margin_x [floorplan_snap_up $::env(FLOORPLAN_MARGIN) $site]
  set margin_y [floorplan_snap_up $::env(FLOORPLAN_MARGIN) $row]
  return [dict create \
    cell_area [dict get $area cell_area] \
    macro_area [dict get $area macro_area] \
    macro_count [dict get $area macro_count] \
    width $width height $height \
    margin_x $margin_x margin_y $margin_y \
    utilisation [expr { 100.0 * $used / ($width * $height) }]]
}

proc floorplan_core_box { } {
  set core [[floorplan_block] getCoreArea]
  return [list [floorplan_um [$core xMin]] [floorplan_um [$core yMin]] [floorplan_um [$core xMax]] [floorplan_um [$core yMax]]]
}

proc floorplan_die_box { } {
  set die [[floorplan_block] getDieArea]
  return [list [floorplan_um [$die xMin]] [floorplan_um [$die yMin]] [floorplan_um [$die xMax]] [floorplan_um [$die yMax]]]
}

# Macro places and pin regions. Each macro entry is {x y orientation} of the
# lower-left corner of its placed outline.
proc floorplan_places { } {
  lassign [floorplan_core_box] core_lx core_ly core_ux core_uy
  set row [floorplan_row_height]
  set site [floorplan_site_width]
  set halo $::env(MACRO_HALO)
  set channel $::env(MACRO_CHANNEL)

  lassign [floorplan_master_size fakeram_256x128] tlb_width tlb_height
  lassign [floorplan_master_size fakeram7_64x256] dq_width dq_height
  lassign [floorplan_master_size fakeram_256x64] sem_width sem_height
  lassign [floorplan_master_size fakeregfile_128x64] cnt_width cnt_height

  set plan [dict create]

  # TLB: flush west, one at each end of the edge, pins facing east
  dict set plan tlb 0 [list $core_lx [floorplan_snap_down [expr { $core_uy - $tlb_height }] $row $core_ly] MY]
  dict set plan tlb 1 [list $core_lx $core_ly MY]
  set tlb_gap_ly [expr { $core_ly + $tlb_height }]
  set tlb_gap_uy [lindex [dict get $plan tlb 0] 1]

  # north strip above the queue macros for the ingress pin registers and the
  # write data register, whose flops are the ingress inputs and one queue word
  set ingress_bits [llength [get_ports {ing_valid ing_priv ing_inst* ing_data*}]]
  set word_bits 0
  foreach mterm [[[ord::get_db] findMaster fakeram7_64x256] getMTerms] {
    if { [string match "wd_in*" [$mterm getName]] } {
      incr word_bits
    }
  }
  set strip_flops [expr { $ingress_bits + $word_bits }]
  lassign [floorplan_master_size SDFHx1_ASAP7_75t_R] flop_width flop_height
  set strip_area [expr { $strip_flops * $flop_width * $flop_height / $::env(PLACE_DENSITY) }]

  # queue macros: two rows of two facing pairs, centred between the TLB and
  # the semaphore columns
  set dq_block_width [expr { 4 * $dq_width + 2 * $channel + 2 * $halo }]
  set strip_rows [expr { max(4, int(ceil($strip_area / $dq_block_width / $row))) }]
  set strip [expr { $halo + $strip_rows * $row }]
  set sem_left [expr { $core_ux - 2 * $sem_width - $channel }]
  set west [expr { $core_lx + $tlb_width + $halo }]
  set east [expr { $sem_left - $halo }]
  set dq_left [floorplan_snap_down [expr { $west + ($east - $west - $dq_block_width) / 2.0 }] $site $core_lx]
  set dq_top [floorplan_snap_down [expr { $core_uy - $strip }] $row $core_ly]
  set pair_pitch [expr { 2 * $dq_width + $channel + 2 * $halo }]
  for { set index 0 } { $index < 8 } { incr index } {
    set dq_row [expr { $index / 4 }]
    set pair [expr { ($index % 4) / 2 }]
    set pair_x [expr { $dq_left + $pair * $pair_pitch }]
    set y [floorplan_snap_down [expr { $dq_top - ($dq_row + 1) * $dq_height - $dq_row * 2 * $halo }] $row $core_ly]
    if { $index % 2 == 0 } {
      dict set plan dq $index [list [floorplan_snap_down $pair_x $site $core_lx] $y MY]
    } else {
      set x [floorplan_snap_up [expr { $pair_x + $dq_width + $channel }] $site $core_lx]
      dict set plan dq $index [list $x $y R0]
    }
  }
  set dq_right [expr { $dq_left + $dq_block_width }]
  set dq_bottom [lindex [dict get $plan dq 7] 1]

  # semaphore and count macros: facing pairs against the east edge
  set sem_y [floorplan_snap_down [expr { $dq_top - $sem_height }] $row $core_ly]
  dict set plan sem 0 [list [floorplan_snap_down $sem_left $site $core_lx] $sem_y MY]
  dict set plan sem 1 [list [expr { $core_ux - $sem_width }] $sem_y R0]
  set cnt_y [floorplan_snap_down [expr { $sem_y - 2 * $halo - $cnt_height }] $row $core_ly]
  set cnt_left [expr { $core_ux - 2 * $cnt_width - $channel }]
  dict set plan cnt 0 [list [floorplan_snap_down $cnt_left $site $core_lx] $cnt_y MY]
  dict set plan cnt 1 [list [expr { $core_ux - $cnt_width }] $cnt_y R0]

  # pin regions along the edges
  dict set plan north_flt [list $west $dq_left]
  dict set plan north_ing [list $dq_left $dq_right]
  dict set plan north_sem [list [expr { $dq_right + $halo }] $core_ux]
  dict set plan south [list $west $core_ux]
  dict set plan west [list $tlb_gap_ly $tlb_gap_uy]
  dict set plan east [list $core_ly [expr { $cnt_y - $halo }]]

  dict set plan strip $strip
  dict set plan dq_box [list $dq_left $dq_bottom $dq_right $dq_top]
  return $plan
}
