# DEF of a saved layout stage
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
