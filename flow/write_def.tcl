read_db $::env(SNC_DB)
write_def $::env(SNC_DEF)
