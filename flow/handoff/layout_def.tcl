# Hand-off layout for extraction

read_db $::env(HANDOFF_ODB)
write_def $::env(HANDOFF_DEF)
puts "handoff: wrote $::env(HANDOFF_DEF)"
