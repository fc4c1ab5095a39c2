# Hand-off views of one corner: Liberty timing model, and at SS the abstract
# LEF. One corner a session: with several loaded, the fast model takes the
# slow corner's clock-to-output, which hides hold at the top.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# the SDC without set_driving_cell: the driver's delay would be counted into
# every arc of the model
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# parasitics from the corner's hand-off SPEF
set corner $::env(VIEWS_CORNER)
set stem $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
read_spef ${stem}_$corner.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${stem}_$corner.lib

if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
