# Final views and timing of a metal-only change

source [file join [file dirname [info script]] corners.tcl]
set results $::env(ECO_RESULTS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $results/spliced.def
set block [ord::get_db_block]

# Check the joined layout against the rules
detailed_route -check_only -output_drc $results/final_drc.rpt -verbose 1

# Save the final views
file mkdir $results/final
write_db $results/final/mte_top.odb
write_def $results/final/mte_top.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $results/final/mte_top.v
puts "eco: wrote $results/final/mte_top.odb and $results/final/mte_top.def"

# Time the layout on extracted wires at both corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  puts [format "eco: extracted, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Report the paths through the new cells and the new register's clock
set new_pins [get_pins -of_objects [get_nets eco_*]]
report_checks -path_delay max -through $new_pins -group_path_count 8 -fields {slew capacitance fanout} \
  -digits 1 > $results/eco_paths.rpt
report_checks -path_delay min -through $new_pins -group_path_count 8 -fields {slew capacitance fanout} \
  -digits 1 > $results/eco_hold.rpt
set flop [get_cells $::env(ECO_FLOP)]
foreach corner {slow fast} {
  foreach kind {max min} {
    set path [find_timing_paths -corner $corner -path_delay $kind -to $flop]
    puts [format "eco: new register %s, %s %s slack %.1f ps" [get_full_name $flop] $corner $kind \
      [get_property $path slack]]
  }
  report_checks -corner $corner -path_delay min_max -to $flop -format full_clock_expanded -digits 1 \
    > $results/eco_register_$corner.rpt
}

# Total the new wire
set length 0
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] && [$net getWire] ne "NULL"} {
    set length [expr {$length + [[$net getWire] getLength]}]
  }
}
puts [format "eco: new wire %.1f um on the new nets" [ord::dbu_to_microns $length]]
