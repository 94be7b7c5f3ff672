# Hand-off constraints of one mode

# Read the three corners
# The port budgets count from the register nearest the mean clock arrival at every corner,
# so all three are timed when the constraints are read.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read the committed constraints in this mode, behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC).raw

# Free the driving cell from the slow library
# The writer binds set_driving_cell to the library where it found the cell, the slow one,
# and a typical or fast session has no library of that name.
set source [open $::env(HANDOFF_SDC).raw]
set sink [open $::env(HANDOFF_SDC) w]
set freed 0
while {[gets $source line] >= 0} {
  if {[regsub {^(set_driving_cell) -library \S+} $line {\1} line]} {
    incr freed
  }
  puts $sink $line
}
close $source
close $sink
file delete $::env(HANDOFF_SDC).raw
puts "handoff: wrote $::env(HANDOFF_SDC), $freed driving cells freed from their library"
