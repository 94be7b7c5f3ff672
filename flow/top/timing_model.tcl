# Partition timing model

# Load one corner alone
# With several corners in one session, every view would get the slow clock-to-output.
foreach lib $::env(PART_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_ODB)

# Time the routed partition behind its own tree
# The model then carries the partition's insertion delay, which the top's tree balances
# its own registers against.
set ::clock_tree_built 1
read_sdc $::env(PART_MODEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Time on sign-off's extraction
# The router's own extraction gave about 9% more capacitance than the SPEF that sign-off
# and the top's hand-off read, and the models then differed from the partition as signed off.
# A placed partition, which CI's top placement uses, has no wires to extract, so it takes
# the router's estimates.
if {$::env(PART_SPEF) ne ""} {
  read_spef $::env(PART_SPEF)
  puts "timing model: timed on $::env(PART_SPEF)"
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  puts "timing model: placed partition, timed on the router's estimates"
}

# Write the model
set corner $::env(PART_CORNER)
set model $::env(PART_VIEWS)/mte_part_$corner.lib
write_timing_model -library_name mte_part_$corner -cell_name mte_part $model
puts "timing model: wrote $model"
