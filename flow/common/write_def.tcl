# Layout database to DEF

read_db $::env(DEF_IN)
write_def $::env(DEF_OUT)
puts "write_def.tcl: $::env(DEF_OUT)"
