# Partition timing model

set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

# Load this corner alone
# With several corners in one session, every model would get the slow clock-to-output.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Time the routed partition behind its tree
# The constraints leave out the port driving cell, which the model would otherwise count
# into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Time on sign-off's extraction
# The router's own extraction gave about 9% more capacitance than the SPEF that sign-off
# and the top's hand-off read, and the models then differed from the partition as signed off.
read_spef $::env(VIEW_SPEF)
puts "views: timed on $::env(VIEW_SPEF)"

# Write the model
set model $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $model
puts "views: wrote $model"
