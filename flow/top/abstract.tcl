# Partition abstract

read_db $::env(PART_ODB)

# Block every layer the partition uses, but for its pins
write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/mte_part.lef
puts "abstract: wrote $::env(PART_VIEWS)/mte_part.lef"
