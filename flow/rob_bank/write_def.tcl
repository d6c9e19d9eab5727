# DEF of a stage's database, for OpenROAD and sign-off, which can't read the router's database
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
