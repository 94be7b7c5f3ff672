# Synthesis

lassign $argv top file_list sdc out_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
puts "synth: $top from $file_list into $out_dir, $threads threads"

# Read the cells, macros last
# The first library sets the units (ps, fF), and the macros' Liberty is in ns and pF.
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(LIB_FILES)
read_liberty $::env(MACRO_LIBS)

# Keep every register as written
# Sign-off pairs registers with the RTL by name and value, and scan needs them all.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file
set options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
  }
}
read_rtl -top $top {*}$options {*}$sources

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -group_path_count 5 > $out_dir/paths.rpt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/counts.rpt
puts "synth: [llength [get_cells *]] cells, netlist $out_dir/$top.v"
