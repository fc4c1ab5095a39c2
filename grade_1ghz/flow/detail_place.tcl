source $::env(FLOW_DIR)/repair.tcl

# Setup is repaired once with the placement's wire estimates, so that the
# placed timing at SS holds within 5% of the period before the tree is
# built. Without it the MMU request outputs, with 235 ps inside the block,
# missed by 59 ps: each x1 scan flip-flop drives its output inverter and its
# chain neighbour's scan input. The port buffers stay: sign-off asks for a
# buffer at every port.
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffer_removal
detailed_placement
check_placement
source $::env(FLOW_DIR)/detail_place.tcl
