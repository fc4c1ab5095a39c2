read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

set new_cells [dict create]
foreach name [split [string trim [read [open $::env(ECO_CELLS)]]] "\n"] {
  dict set new_cells $name 1
}

# Only the new cells move: every other placed cell is locked around the
# legalization. The fillers go, and the last step fills again.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

write_db $::env(ECO_OUTPUT_ODB)
