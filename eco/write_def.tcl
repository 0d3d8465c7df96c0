# DEF of a database

read_db $::env(BEAS_ECO_DB)
write_def $::env(BEAS_ECO_DEF)
