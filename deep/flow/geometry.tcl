# The deep-queue derivative's outline and plan (KLADNO-CES floorplan,
# Deep-queue derivative). The outline follows the compact derivative's rule
# (cells, spare set and macros at FLOORPLAN_UTILISATION, FLOORPLAN_ASPECT);
# the macro and pin plan below replaces the compact derivative's, since the
# queue macros are 84 um tall and the core about 212 um: the two TLB macros
# stand again at the two ends of the west edge, as in release 1.0, with the
# MMU pins between them.
source $::env(COMPACT_FLOW_DIR)/geometry.tcl

# Macro places and pin regions; each macro entry is {x y orientation} of the
# lower-left corner of its placed outline.
proc floorplan_places { } {
  lassign [floorplan_core_box] core_lx core_ly core_ux core_uy
  set row [floorplan_row_height]
  set site [floorplan_site_width]
  set halo $::env(MACRO_HALO)
  set channel $::env(MACRO_CHANNEL)

  lassign [floorplan_master_size fakeram_256x128] tlb_width tlb_height
  lassign [floorplan_master_size fakeram7_256x256] dq_width dq_height
  lassign [floorplan_master_size fakeram_256x64] sem_width sem_height
  lassign [floorplan_master_size fakeregfile_128x64] cnt_width cnt_height

  set plan [dict create]

  # TLB: flush west, one at each end of the edge, pins facing east; the MMU
  # pins and their registers take the gap between them
  set tlb0_y [floorplan_snap_down [expr { $core_uy - $tlb_height }] $row $core_ly]
  dict set plan tlb 0 [list $core_lx $tlb0_y MY]
  dict set plan tlb 1 [list $core_lx $core_ly MY]
  set tlb_gap_ly [expr { $core_ly + $tlb_height }]
  set tlb_gap_uy $tlb0_y
  if { $tlb_gap_uy - $tlb_gap_ly < 4 * $halo } {
    utl::error FLW 940 [format "%.2f um between the TLB macros, below four halos" [expr { $tlb_gap_uy - $tlb_gap_ly }]]
  }

  # north strip above the queue macros for the ingress pin registers and the
  # write data register, as in the compact derivative
  set ingress_bits [llength [get_ports {ing_valid ing_priv ing_inst* ing_data*}]]
  set word_bits 0
  foreach mterm [[[ord::get_db] findMaster fakeram7_256x256] getMTerms] {
    if { [string match "wd_in*" [$mterm getName]] } {
      incr word_bits
    }
  }
  set strip_flops [expr { $ingress_bits + $word_bits }]
  lassign [floorplan_master_size SDFHx1_ASAP7_75t_R] flop_width flop_height
  set strip_area [expr { $strip_flops * $flop_width * $flop_height / $::env(PLACE_DENSITY) }]
  set pair_pitch [expr { 2 * $dq_width + $channel + 2 * $halo }]
  set dq_block_width [expr { 2 * $pair_pitch - 2 * $halo }]
  set strip_rows [expr { max(4, int(ceil($strip_area / $dq_block_width / $row))) }]
  set strip [expr { $halo + $strip_rows * $row }]
  set dq_top [floorplan_snap_down [expr { $core_uy - $strip }] $row $core_ly]

  # Queue macros: two rows of two facing pairs, the upper row over the lower
  # one so that each pair's channel runs straight through both rows, east of
  # the TLB column and its logic (DEEP_WEST_LOGIC um between the halos)
  set west_logic $::env(DEEP_WEST_LOGIC)
  if { $west_logic < $channel } {
    utl::error FLW 941 [format "%.2f um of logic east of the TLB macros, below the channel's %.1f um" $west_logic $channel]
  }
  set block_left [floorplan_snap_up [expr { $core_lx + $tlb_width + 2 * $halo + $west_logic }] $site $core_lx]
  for { set index 0 } { $index < 8 } { incr index } {
    set dq_row [expr { $index / 4 }]
    set pair [expr { ($index % 4) / 2 }]
    set pair_x [expr { $block_left + $pair * $pair_pitch }]
    set y [floorplan_snap_down [expr { $dq_top - ($dq_row + 1) * $dq_height - $dq_row * 2 * $halo }] $row $core_ly]
    if { $index % 2 == 0 } {
      dict set plan dq $index [list [floorplan_snap_down $pair_x $site $core_lx] $y MY]
    } else {
      set x [floorplan_snap_up [expr { $pair_x + $dq_width + $channel }] $site $core_lx]
      dict set plan dq $index [list $x $y R0]
    }
  }
  set block_right [expr { [lindex [dict get $plan dq 3] 0] + $dq_width }]
  set dq_bottom [lindex [dict get $plan dq 7] 1]
  set band [expr { $dq_bottom - $halo - $core_ly }]

  # East region: the semaphore pair flush east at the top, back to back with
  # the strip, and the count pair below it, each pair facing its channel;
  # completion and the arbiters take the rest of the region
  set sem_y [floorplan_snap_down [expr { $dq_top - $sem_height }] $row $core_ly]
  set sem_channel [expr { max($::env(COMPACT_SEM_CHANNEL_MIN), $channel / 2.0) }]
  set sem0_x [floorplan_snap_down [expr { $core_ux - 2 * $sem_width - $sem_channel }] $site $core_lx]
  dict set plan sem 0 [list $sem0_x $sem_y MY]
  dict set plan sem 1 [list [expr { $core_ux - $sem_width }] $sem_y R0]
  set cnt_y [floorplan_snap_down [expr { $sem_y - 2 * $halo - $cnt_height }] $row $core_ly]
  set cnt_left [floorplan_snap_down [expr { $core_ux - 2 * $cnt_width - $channel }] $site $core_lx]
  dict set plan cnt 0 [list $cnt_left $cnt_y MY]
  dict set plan cnt 1 [list [expr { $core_ux - $cnt_width }] $cnt_y R0]
  set east_region [expr { $sem0_x - $halo - ($block_right + $halo) }]
  if { $east_region < $channel } {
    utl::error FLW 942 [format "%.2f um of logic between the queue block and the semaphore pair, below the channel's %.1f um" \
      $east_region $channel]
  }

  # pin regions along the edges: release 1.0's edges and order, spread over
  # the new edges
  set west [expr { $core_lx + $tlb_width + $halo }]
  dict set plan north_flt [list $west $block_left]
  dict set plan north_ing [list $block_left $block_right]
  dict set plan north_sem [list [expr { $block_right + $halo }] $core_ux]
  dict set plan south [list $west $core_ux]
  dict set plan west [list $tlb_gap_ly $tlb_gap_uy]
  dict set plan east [list $core_ly [expr { $cnt_y - $halo }]]

  dict set plan strip $strip
  dict set plan band $band
  dict set plan dq_box [list $block_left $dq_bottom $block_right $dq_top]
  dict set plan west_logic [expr { $block_left - $halo - $west }]
  dict set plan east_region $east_region
  dict set plan sem_channel [expr { $core_ux - $sem_width - ($sem0_x + $sem_width) }]
  return $plan
}
