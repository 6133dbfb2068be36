# DEF beside a stage's database, for OpenROAD and the sign-off reads

read_db $::env(STAGE_DB)
write_def [file rootname $::env(STAGE_DB)].def
