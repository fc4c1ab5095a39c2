source $::env(FLOW_DIR)/layer_rc.tcl
source $::env(PNR_OPTIONS_TCL)

# From the clock tree on, estimates follow the kit's extraction rules, which
# sign-off extracts with. The per-layer values alone put the tree 30 ps later
# at SS and hid hold misses of 8 ps at the macro inputs at FF.
pnr_estimate_from_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
