# DEF copy of a saved stage, for openroad and sign-off, which cannot read
# the flow's database
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
