# Top-level functional ECO

source [file join [file dirname [info script]] corners.tcl]
set results $::env(ECO_RESULTS)
set fill_cells $::env(TOP_FILL_CELLS)
file mkdir $results/final

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

foreach corner {slow fast} {
  puts [format "eco: base, %s setup worst %.1f ps; hold worst %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Record every placed cell of the base
# Fillers aside, none of them may move, so each is locked for the ECO's own placement and
# gets its status back before the database is written.
set base_status [dict create]
set base_places [dict create]
set base_cells 0
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  dict set base_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
  incr base_cells
}
puts "eco: base has $base_cells cells"

# Route the base globally
# The incremental session below needs global routes to start from. The detailed wires of
# the base stay in the database.
global_route -congestion_report_file $results/eco_congestion_base.rpt
global_route -start_incremental

# Change-list commands
# eco_cell adds a cell to be placed near the named base cells, eco_net adds a net and
# eco_pin connects a pin, taking it off its old net first. Every net that a pin joins or
# leaves is routed again.
set eco_cells {}
set eco_targets [dict create]
set touched_nets [dict create]

# Escape bus brackets in a name, as the netlist reader stores them
# A register name such as u_regs.trig_enable[0]$_SDFFE_PP1P_ is one identifier, and written
# unescaped it would read back as bit 0 of a bus.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

proc eco_cell {name master near} {
  global db block eco_cells eco_targets
  set lib_cell [$db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set x 0
  set y 0
  foreach neighbour $near {
    set inst [$block findInst [db_name $neighbour]]
    if {$inst eq "NULL"} {
      error "eco: no base cell $neighbour to place $name by"
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set name [db_name $name]
  set inst [odb::dbInst_create $block $lib_cell $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  lappend eco_cells $inst
  dict set eco_targets $name [list [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]]
}

proc eco_net {name} {
  global block
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "eco: net $name exists"
  }
}

proc eco_pin {instance pin net_name} {
  global block
  set inst [$block findInst [db_name $instance]]
  if {$inst eq "NULL"} {
    error "eco: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Apply the change list
source $::env(ECO_LIST)
puts "eco: [llength $eco_cells] cells added, [dict size $touched_nets] nets touched"

# Clear room beside each target
# Fillers within a few microns of a target are taken out, the new cells go to their
# targets, and the legalizer moves only them, with every base cell locked.
set clear_x [ord::microns_to_dbu 4.0]
set clear_y [ord::microns_to_dbu 1.2]
set removed_fillers 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name target} $eco_targets {
    lassign $target x y
    if {[$box xMax] > $x - $clear_x && [$box xMin] < $x + $clear_x &&
        [$box yMax] > $y - $clear_y && [$box yMin] < $y + $clear_y} {
      dict unset base_status [$inst getName]
      dict unset base_places [$inst getName]
      odb::dbInst_destroy $inst
      incr removed_fillers
      break
    }
  }
}
puts "eco: $removed_fillers fillers taken out"

dict for {name status} $base_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
foreach inst $eco_cells {
  lassign [dict get $eco_targets [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

set displacement 0.0
foreach inst $eco_cells {
  lassign [dict get $eco_targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "eco: new cells placed, largest distance from target %.2f um" $displacement]

# Give the base cells their status back, and check that none moved
set moved 0
dict for {name status} $base_status {
  set inst [$block findInst $name]
  $inst setPlacementStatus $status
  if {"[$inst getLocation] [$inst getOrient]" ne [dict get $base_places $name]} {
    puts "eco: FAIL base cell $name moved"
    incr moved
  }
}
puts "eco: $moved base cells moved"
if {$moved > 0} {
  error "eco: base cells moved"
}

# Join the supplies and route the touched nets
# Their old wires are taken out, global routes of the session are updated, and the detailed
# router loads every other net's wires as they are.
global_connect
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $eco_cells [$iterm getInst]] >= 0} {
      touch $net
      break
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "eco: global, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
report_checks -path_delay max -through [get_pins -of_objects [get_nets eco_*]] -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 1 > $results/eco_paths.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_nets eco_*]] -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 1 > $results/eco_hold.rpt

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
  write_verilog -remove_cells $fill_cells $results/final/mte_top.v
  puts "eco: stopped after global routing, netlist $results/final/mte_top.v"
  exit
}

# Keep vias off the log SRAMs' pin edges, as the route stage did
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

detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

# Fill the rows again
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

# Save the final views
write_db $results/final/mte_top.odb
write_def $results/final/mte_top.def
write_verilog -remove_cells $fill_cells $results/final/mte_top.v
puts "eco: wrote $results/final/mte_top.odb and $results/final/mte_top.def"

# Report timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $results/eco_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $results/eco_final_hold.rpt
foreach corner {slow fast} {
  puts [format "eco: extracted, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
