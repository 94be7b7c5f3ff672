# Hand-off abstract

read_db $::env(HANDOFF_ODB)

# Block every layer in use, pins aside
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: wrote $::env(HANDOFF_LEF)"
