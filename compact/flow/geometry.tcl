# The compact derivative's outline and plan. The released helpers of
# flow/geometry.tcl serve as they are; the outline counts the spare set
# too, and the plan places the two TLB macros as a step, since a core about
# 167 um tall no longer holds their stack of 2 x 84 um (KLADNO-CES
# floorplan, Compact derivative).
source $::env(FLOW_DIR)/geometry.tcl
source $::env(COMPACT_FLOW_DIR)/spare_set.tcl

# core and die from the target utilisation and aspect, on the row and site
# grid, with the spare cells that global placement adds
proc floorplan_outline { } {
  set area [floorplan_design_area]
  set spare [spare_set_area]
  set used [expr { [dict get $area cell_area] + [dict get $area macro_area] + $spare }]
  set target [expr { $::env(FLOORPLAN_UTILISATION) / 100.0 }]
  set aspect $::env(FLOORPLAN_ASPECT)
  set core_area [expr { $used / $target }]

  set row [floorplan_row_height]
  set site [floorplan_site_width]
  set width [floorplan_snap_up [expr { sqrt($core_area * $aspect) }] $site]
  set height [floorplan_snap_up [expr { $width / $aspect }] $row]

  set margin_x [floorplan_snap_up $::env(FLOORPLAN_MARGIN) $site]
  set margin_y [floorplan_snap_up $::env(FLOORPLAN_MARGIN) $row]
  return [dict create \
    cell_area [dict get $area cell_area] \
    spare_area $spare \
    macro_area [dict get $area macro_area] \
    macro_count [dict get $area macro_count] \
    width $width height $height \
    margin_x $margin_x margin_y $margin_y \
    utilisation [expr { 100.0 * $used / ($width * $height) }]]
}

# Macro places and pin regions; each macro entry is {x y orientation} of the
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

  # TLB: a step on the west. u_tlb_ram[0] flush with the north-west corner,
  # pins facing east; u_tlb_ram[1] on the south edge one macro and two halos
  # further east, pins facing west, into the pocket under u_tlb_ram[0]
  # that holds the MMU pins and their registers.
  set tlb0_y [floorplan_snap_down [expr { $core_uy - $tlb_height }] $row $core_ly]
  dict set plan tlb 0 [list $core_lx $tlb0_y MY]
  set tlb1_x [floorplan_snap_up [expr { $core_lx + $tlb_width + 2 * $halo }] $site $core_lx]
  dict set plan tlb 1 [list $tlb1_x $core_ly R0]
  set tlb1_right [expr { $tlb1_x + $tlb_width }]
  if { $core_ly + $tlb_height + 2 * $halo <= $tlb0_y } {
    utl::warn FLW 930 "the TLB macros would stack in one column; the step is kept"
  }

  # north strip above the queue macros for the ingress pin registers and the
  # write data register, as in release 1.0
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
  set dq_block_width [expr { 4 * $dq_width + 2 * $channel + 2 * $halo }]
  set strip_rows [expr { max(4, int(ceil($strip_area / $dq_block_width / $row))) }]
  set strip [expr { $halo + $strip_rows * $row }]
  set dq_top [floorplan_snap_down [expr { $core_uy - $strip }] $row $core_ly]

  # count macros: a facing pair flush with the east edge below the semaphore
  # pair, as in release 1.0
  set sem_y [floorplan_snap_down [expr { $dq_top - $sem_height }] $row $core_ly]
  set cnt_y [floorplan_snap_down [expr { $sem_y - 2 * $halo - $cnt_height }] $row $core_ly]
  set cnt_left [expr { $core_ux - 2 * $cnt_width - $channel }]
  dict set plan cnt 0 [list [floorplan_snap_down $cnt_left $site $core_lx] $cnt_y MY]
  dict set plan cnt 1 [list [expr { $core_ux - $cnt_width }] $cnt_y R0]

  # Queue macros: release 1.0's two rows of two facing pairs, one above the
  # other so that each pair's channel runs straight through both rows, two
  # halos east of u_tlb_ram[1]. The semaphore pair stands back to back with
  # the upper row, flush east, and its channel takes what is left; its
  # 64-bit words need far less than the queue pairs' 12 um.
  set row_left [floorplan_snap_up [expr { $tlb1_right + 2 * $halo }] $site $core_lx]
  set upper_left $row_left
  set lower_left $row_left
  set tlb0_logic [expr { $upper_left - $halo - ($core_lx + $tlb_width + $halo) }]
  if { $tlb0_logic < $channel } {
    utl::error FLW 932 [format "%.2f um of logic east of u_tlb_ram\[0\], below the channel's %.1f um" $tlb0_logic $channel]
  }
  set pair_pitch [expr { 2 * $dq_width + $channel + 2 * $halo }]
  for { set index 0 } { $index < 8 } { incr index } {
    set dq_row [expr { $index / 4 }]
    set pair [expr { ($index % 4) / 2 }]
    set row_left [expr { $dq_row == 0 ? $upper_left : $lower_left }]
    set pair_x [expr { $row_left + $pair * $pair_pitch }]
    set y [floorplan_snap_down [expr { $dq_top - ($dq_row + 1) * $dq_height - $dq_row * 2 * $halo }] $row $core_ly]
    if { $index % 2 == 0 } {
      dict set plan dq $index [list [floorplan_snap_down $pair_x $site $core_lx] $y MY]
    } else {
      set x [floorplan_snap_up [expr { $pair_x + $dq_width + $channel }] $site $core_lx]
      dict set plan dq $index [list $x $y R0]
    }
  }
  set upper_right [expr { [lindex [dict get $plan dq 3] 0] + $dq_width }]
  set lower_right [expr { [lindex [dict get $plan dq 7] 0] + $dq_width }]
  if { $lower_right + 2 * $halo > $cnt_left + 1e-6 } {
    utl::error FLW 933 [format "the lower queue row ends at %.3f um, past the count pair's halo at %.3f um" \
      [expr { $lower_right + 2 * $halo }] $cnt_left]
  }
  set sem0_x [floorplan_snap_up [expr { $upper_right + 2 * $halo }] $site $core_lx]
  set sem_channel [expr { $core_ux - $sem_width - ($sem0_x + $sem_width) }]
  if { $sem_channel < $::env(COMPACT_SEM_CHANNEL_MIN) } {
    utl::error FLW 931 [format "the semaphore pair's channel is %.3f um, below %.1f um" $sem_channel \
      $::env(COMPACT_SEM_CHANNEL_MIN)]
  }
  dict set plan sem 0 [list $sem0_x $sem_y MY]
  dict set plan sem 1 [list [expr { $core_ux - $sem_width }] $sem_y R0]
  set dq_bottom [lindex [dict get $plan dq 7] 1]
  set tlb0_bottom [expr { $tlb0_y - $halo }]

  # pin regions along the edges: release 1.0's edges and order, spread over
  # the shorter edges
  set west [expr { $core_lx + $tlb_width + $halo }]
  dict set plan north_flt [list $west $upper_left]
  dict set plan north_ing [list $upper_left $upper_right]
  dict set plan north_sem [list [expr { $upper_right + $halo }] $core_ux]
  dict set plan south [list [expr { $tlb1_right + $halo }] $core_ux]
  dict set plan west [list $core_ly $tlb0_bottom]
  dict set plan east [list $core_ly [expr { $cnt_y - $halo }]]

  dict set plan strip $strip
  dict set plan dq_box [list [expr { min($upper_left, $lower_left) }] $dq_bottom \
    [expr { max($upper_right, $lower_right) }] $dq_top]
  dict set plan tlb_step [list $tlb1_x $tlb1_right $tlb0_bottom]
  dict set plan logic_east_of_tlb0 $tlb0_logic
  dict set plan sem_channel $sem_channel
  return $plan
}
