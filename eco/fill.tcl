read_db $::env(ECO_INPUT_ODB)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT_ODB)
