# Writes a stage's database as DEF for the open tools
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
