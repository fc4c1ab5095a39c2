# The compact derivative's power grid: release 1.0's (flow/pdn.tcl) with one
# change, the halo of the macro grid. The core grid's straps stop at the
# macro grid's outline, the macro and its halo; with release 1.0's halo of
# MACRO_HALO (2.5 um), which is also the rows' halo, the core's M5 straps
# stopped just short of the lowest rail of the rows above a macro, and that
# rail got no via stack: it took its supply along 18 nm of M1 and M2 from
# its ends. On release 1.0's outline that cost little; in the compact
# derivative the north strip above the queue macros, 2.5 um of rows over
# 160 um that hold the write data register and the large inverters that
# drive the write data to all eight queue macros, read 3.81% of static drop
# on VDD on its lowest row alone (25 to 29 mV there, under 3 mV one row
# higher; runs compact-t2 to compact-t4), with neither an M8 strap pair
# over the strip (t3) nor M5 straps at half the pitch (t4) helping. The
# macro grid's halo is COMPACT_MACRO_GRID_HALO (1.5 um), so that the core's
# straps reach 1 um into the rows' halo and over that rail.
# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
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
set halo $::env(COMPACT_MACRO_GRID_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
