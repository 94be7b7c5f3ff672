# Partition abstract

set_thread_count $::env(THREADS)
read_db $::env(VIEW_ODB)

# Block every layer in use, pins aside
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
puts "views: wrote $::env(VIEW_DIR)/$::env(DESIGN).lef"
