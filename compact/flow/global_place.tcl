# scan chains by location and the placement's slack classes, as in release
# 1.0, then the compact derivative's spare-cell islands
source $::env(FLOW_DIR)/global_place.tcl
source $::env(COMPACT_FLOW_DIR)/spare_cells.tcl
