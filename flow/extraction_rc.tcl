source $::env(FLOW_DIR)/layer_rc.tcl

# From the clock tree on, estimates follow the kit's extraction rules, which
# sign-off extracts with. The per-layer values alone put the tree 30 ps later
# at SS and hid hold misses of 8 ps at the macro inputs at FF.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
