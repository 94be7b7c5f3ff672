# Hand-off parasitics

# Read the layers, cells and macros, then the routed level
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Set the via resistances in ohms on the cut layers
# These are the kit's via figures in setRC.tcl, which sets them through the timer's units
# in kilohms. It names neither V0 nor V9, so V0 gets none and V9 takes the figure of V8.
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract once with the kit's rules
# The rules hold a single model, number 0, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write one file for each corner
foreach spef $::env(HANDOFF_SPEFS) {
  write_spef $spef
  puts "handoff: wrote $spef"
}
