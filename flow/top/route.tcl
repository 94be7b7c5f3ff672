# Top-level routing

source [file join [file dirname [info script]] corners.tcl]
set results $::env(TOP_RESULTS)

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route signals on M2 to M7, clocks from M4
# M8 and M9 carry the supply straps under the bumps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Keep vias off the log SRAMs' pin edges
# A via dropped just inside a bank's pin edge lands on M4 beside its own supply stripe.
# A strip of M5 blockage 70 nm wide along each pin edge sends it up outside the bank.
set m5 [$tech findLayer M5]
set strip [ord::microns_to_dbu 0.07]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set left [expr {[$box xMax] - $strip}]
    set right [$box xMax]
  } else {
    set left [$box xMin]
    set right [expr {[$box xMin] + $strip}]
  }
  lappend keep_outs [odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]]
}
puts "route: [llength $keep_outs] routing blockages"

# Route globally
# The stage stops here on any overflow.
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: global, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# Hold the input ports 20 ps earlier for the repair
# Sign-off counts the port budgets from the clock pin of one register near the mean, which
# stood 6 ps ahead of this session's reference at FF, and its capture clocks came 4 ps
# later, so it gave the scan and edge inputs up to 10 ps less hold. Their short paths also
# lost up to 9 ps more than the rest between the global routes and extraction. The earlier
# arrival holds for the repair alone, since the database keeps no constraint. The edge data
# inputs take 8 ps only, because their registers are clocked ahead of the mean instead, and
# 8 ps covers the gap seen at sign-off's reference register (2.2 ps short without it).
set early_inputs {}
foreach port [get_ports {edge_record_start rdo_ready scan_in*}] {
  if {[get_full_name $port] ne "scan_in\[9\]"} {
    lappend early_inputs $port
  }
}
set_input_delay {*}$clk_outside -min -20 $early_inputs
set_input_delay {*}$clk_outside -min -8 [get_ports edge_data*]
set_input_delay {*}$pclk_outside -min -20 [get_ports {scan_in[9]}]

# Size up the leaf clock buffers whose edges the routes slowed
# The tree stage strengthens leaves by their edges on the placement. A leaf whose output
# edge on the global routes is over route_leaf_edge ps at SS takes the next larger buffer
# until it is within it. Sign-off's limit is 60 ps at TT. On the routed top of run
# release-04, leaf edges at TT were 0.66 to 0.91 times those at SS (median 0.73), so 48 ps at
# SS keeps a leaf under about 44 ps at TT.
global_route -start_incremental
set route_leaf_edge 48.0
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf* $name]} {
    continue
  }
  set at [lsearch $leaf_sizes [[$inst getMaster] getName]]
  if {$at < 0 || [get_property [get_pins $name/Y] slew_max] <= $route_leaf_edge} {
    continue
  }
  set before [get_property [get_pins $name/Y] slew_max]
  while {$at < [llength $leaf_sizes] - 1 && [get_property [get_pins $name/Y] slew_max] > $route_leaf_edge} {
    incr at
    replace_cell $name [lindex $leaf_sizes $at]
  }
  puts [format "route: leaf %s from %.1f ps to %.1f ps as %s" $name $before \
    [get_property [get_pins $name/Y] slew_max] [lindex $leaf_sizes $at]]
  incr resized
}
puts "route: $resized leaf buffers sized up on the global routes"

# Repair timing on the global routes
# Hold is repaired 15 ps past zero, because the fast corner lost about 6 ps between the
# global routes and extraction. The repair buffers for the limits of Liberty and the
# constraints alone: the router's own settings for this step come from the file that
# TOP_ROUTE_SETTINGS names, which turns off its buffering against crosstalk (run
# top-09-full-load). A run whose settings time with coupling counted sets a smaller
# ROUTE_HOLD_MARGIN, because that timing already pays for what neighbours take from hold.
if {[info exists ::env(TOP_ROUTE_SETTINGS)]} {
  foreach settings $::env(TOP_ROUTE_SETTINGS) {
    source $settings
    puts "route: settings from $settings"
  }
}
repair_design
set hold_margin 15
if {[info exists ::env(ROUTE_HOLD_MARGIN)] && $::env(ROUTE_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
}
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: repaired, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# Route in detail
detailed_route -output_drc $results/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair again on the detailed routes, where ROUTED_REPAIR names a step for it
# The step ends the settings of TOP_ROUTE_SETTINGS that time with coupling counted.
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  source $::env(ROUTED_REPAIR)
  puts "route: repaired on the detailed routes by $::env(ROUTED_REPAIR)"
}

# Take the blockages out again
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

# Fill the rows
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

# Save the stage and the final views
# They are written ahead of extraction, which drops the router's patches.
file mkdir $results/final
write_db $results/route.odb
write_def $results/route.def
write_db $results/final/mte_top.odb
write_def $results/final/mte_top.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $results/final/mte_top.v
puts "route: wrote $results/final/mte_top.odb and $results/final/mte_top.def"

# Report timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $results/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $results/route_hold.rpt
foreach corner {slow fast} {
  puts [format "route: extracted, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  report_clock_skew -corner $corner -digits 1 -include_internal_latency
  report_clock_latency -corner $corner -digits 1 -include_internal_latency
}
