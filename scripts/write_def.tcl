# Database to DEF

read_db $::env(BEAS_CHECK_DB)
write_def $::env(BEAS_DEF_OUT)
puts "write_def: wrote $::env(BEAS_DEF_OUT) from $::env(BEAS_CHECK_DB)"
