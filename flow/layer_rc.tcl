source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power grid
# analysis on the mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# clock wires are estimated on M5, where the tree routes its trunks
set_wire_rc -clock -layer M5
