# Hand-off timing model

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)

# Load this corner alone
# With several corners in one session, every model would get the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Time the routed design behind its tree
# The constraints leave out the port driving cell, which the model would otherwise count
# into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the hand-off's own parasitics where given
# The router's extraction gave about 9% more capacitance than sign-off's, which left the
# model's input hold requirements up to 12 ps short at FF.
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
  puts "handoff: $design $corner timed on $::env(HANDOFF_SPEF)"
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_MODEL)
puts "handoff: wrote $::env(HANDOFF_MODEL)"
