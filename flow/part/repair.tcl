# Partition placement repair

source [file join [file dirname [info script]] setup.tcl]
set out $::env(BUILD_DIR)

read_db $out/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Join new cells to the supplies
global_connect

# Report timing at SS with OCV
estimate_parasitics -placement
report_design_area
file mkdir $out/reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/reports/repair_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/reports/repair_ends.rpt
report_failing_paths -format tsv > $out/reports/repair_failing.tsv
set routable [check_routability -allow_congestion -report_file $out/reports/congestion.rpt]
report_long_wires 10 > $out/reports/repair_long_wires.rpt
puts "repair: routable $routable, crowded places in $out/reports/congestion.rpt"
puts [format "repair: worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# Save the stage
write_db $out/repair.odb
write_def $out/repair.def
write_verilog $out/repair.v
