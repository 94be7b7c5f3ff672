# Top-level synthesis

lassign $argv file_list sdc out_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
puts "synth_top: mte_top from $file_list into $out_dir, $threads threads"

# Read the cells, macros last
# The first library sets the units (ps, fF). The partition's timing model stands for its
# instances, which stay black boxes.
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(LIB_FILES)
read_liberty $::env(MACRO_LIBS)

# Keep every register as written
# The four partition reset registers are equal from reset on, and sign-off pairs registers
# with the RTL by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top mte_top -blackbox mte_part {*}$sources

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Build
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/mte_top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -group_path_count 5 > $out_dir/paths.rpt
puts "synth_top: [llength [get_cells *]] cells, netlist $out_dir/mte_top.v"
