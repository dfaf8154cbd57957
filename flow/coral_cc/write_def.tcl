read_db $::env(DEF_IN)
write_def $::env(DEF_OUT)
