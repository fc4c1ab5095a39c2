# netlist of a saved stage, for the equivalence proof against the RTL
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
