# The compact derivative's power grid: release 1.0's (flow/pdn.tcl) with two
# changes, both for the north strip above the queue macros, which holds the
# ingress pin registers, the write data register and the buffers that carry
# the write data to all eight queue macros in rows 2.5 um tall.
# - The M8 mesh is shifted so that one pair of its straps lies over the
#   strip: with release 1.0's offset its nearest M8 strap stood 9.8 um
#   below it, over the macros, and the static drop reached 3.81% on VDD in
#   the middle of the strip (run compact-t2). The offset puts the top pair's
#   VSS strap 3.82 um and its VDD strap 1.22 um below the core's top edge
#   (each 1.6 um wide, 1 um apart).
# - With the M8 pair there the drop still reached 4.51% (run compact-t3):
#   the strip's rails took up to 0.13 mA each through single-cut via stacks
#   from M2 to M5 every 5.4 um, some 46 ohm a stack, and along 2.7 um of
#   18 nm rail. The core's M5 straps stand at half release 1.0's pitch,
#   2.7 um, which doubles the stacks on every rail and halves the rail's
#   run to the nearest one.
source $::env(COMPACT_FLOW_DIR)/geometry.tcl
lassign [floorplan_core_box] core_lx core_ly core_ux core_uy
set m8_pitch 21.6
set m5_pitch 2.7
set m8_offset [expr { fmod($core_uy - 3.82 - $core_ly, $m8_pitch) }]
puts [format "M8 mesh offset %.3f um from the core's lower edge" $m8_offset]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the via arrays within the deck's spacing rules:
# pdngen's default V6 cuts stand too close (V6 spacing), and its V8 arrays
# fail the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The macros' supply pins are M4 stripes. Over each macro its own M5 straps,
# four times as dense as the core's, join them to the core grid's M6: the
# count macros are only 8.36 um wide, and the core's M5 straps alone left
# them the largest drop of the block.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
