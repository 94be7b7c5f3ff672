# Hand-off parasitics

# Read one corner's libraries
# They only set the session's units, so that setRC.tcl gives the vias their resistance in
# ohms. Without them it writes the kilohm figures as ohms, a thousand times too low.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract once with the kit's rules
# The rules hold a single model, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write one file for each corner
foreach spef $::env(HANDOFF_SPEFS) {
  write_spef $spef
  puts "handoff: wrote $spef"
}
