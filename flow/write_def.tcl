# DEF of a stage database

read_db $::env(STAGE_IN)
write_def $::env(STAGE_OUT)
puts "flow: wrote [file tail $::env(STAGE_OUT)]"
