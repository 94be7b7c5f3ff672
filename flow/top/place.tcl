# Top-level placement

source [file join [file dirname [info script]] load.tcl]
set results $::env(TOP_RESULTS)
read_db $results/floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc is_register {inst} {
  [$inst getMaster] isSequential
}

# Collect the cells reached from some nets, forward or backward, through so many register
# stages
proc cone {nets direction stages} {
  set found [dict create]
  set front [lmap net $nets { list $net $stages }]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net left
      foreach iterm [$net getITerms] {
        set output [$iterm isOutputSignal]
        if {($direction eq "backward") != $output} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        set remaining $left
        if {[is_register $inst]} {
          incr remaining -1
          if {$remaining == 0} {
            continue
          }
        }
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net eq "NULL" || [$pin isClocked]} {
            continue
          }
          if {($direction eq "backward" && [$pin isInputSignal]) ||
              ($direction eq "forward" && [$pin isOutputSignal])} {
            lappend next [list $pin_net $remaining]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Find the edge-stream logic
# It is what lies both behind the edge-stream pins and ahead of the partitions' edge pins,
# within three register stages: the input registers, the level trackers and the
# distribution registers. The record-start input register and the distribution clock gates
# join it.
set port_nets {}
foreach port [get_ports edge_data*] {
  lappend port_nets [[$block findBTerm [get_full_name $port]] getNet]
}
set partition_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mte_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match edge_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend partition_nets [$iterm getNet]
    }
  }
}
set ahead [cone $port_nets forward 3]
set behind [cone $partition_nets backward 3]
set edge_cells [dict create]
dict for {name inst} $ahead {
  if {[dict exists $behind $name]} {
    dict set edge_cells $name $inst
  }
}

# Take the record-start input register from the same unit as the edge registers, with the
# gates between it and its pin. The pin's other first registers belong to the framer.
set units [dict create]
dict for {name inst} $edge_cells {
  if {[is_register $inst] && [regexp {^(.*?)\.} $name -> prefix]} {
    dict incr units $prefix
  }
}
set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
set start_net [[$block findBTerm edge_record_start] getNet]
set from_start [cone [list $start_net] forward 1]
dict for {name inst} $from_start {
  if {![is_register $inst] || ![string match "$unit.*" $name]} {
    continue
  }
  dict set edge_cells $name $inst
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  dict for {gate_name gate} [cone $inputs backward 1] {
    if {[dict exists $from_start $gate_name] && ![is_register $gate]} {
      dict set edge_cells $gate_name $gate
    }
  }
}
dict for {name inst} $edge_cells {
  if {![is_register $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict for {gate_name gate} [cone [list [$iterm getNet]] backward 1] {
      if {[string match ICG* [[$gate getMaster] getName]]} {
        dict set edge_cells $gate_name $gate
      }
    }
  }
}
set edge_registers 0
dict for {name inst} $edge_cells {
  incr edge_registers [is_register $inst]
}
puts "place: [dict size $edge_cells] edge-stream cells, $edge_registers of them registers"

# Fence them into the west channel
# The region runs the channel's full height inside the halo of the western partitions, so
# that each register can stand beside its own die pin or partition pin.
set west_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mte_part"} {
    continue
  }
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [microns [$box xMin]])}]
  if {[$inst getOrient] eq "MX"} {
    set south_bottom [microns [$box yMin]]
  } else {
    set north_top [microns [$box yMax]]
  }
}
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block edge_stream]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {round($south_bottom * $dbu)}] \
  [expr {round(($west_edge - 1.08) * $dbu)}] [expr {round($north_top * $dbu)}]
set group [odb::dbGroup_create $region edge_stream]
dict for {name inst} $edge_cells {
  $group addInst $inst
}
puts [format "place: edge-stream region x %.3f to %.3f, y %.3f to %.3f um" \
  [microns [$core xMin]] [expr {$west_edge - 1.08}] $south_bottom $north_top]

# Keep each partition's gate-enable register beside its clock pin
# The enable reaches the root clock gate at the partition's clock pin, so its register
# stands in the band right outside that pin, in a box 10 um wide and 5 um deep.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mte_part"} {
    continue
  }
  set clock_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set pin_y [$clock_box yMin]
  set part_box [$inst getBBox]
  if {$pin_y <= [$part_box yMin]} {
    set low [expr {$pin_y - round(5.0 * $dbu)}]
    set high [expr {$pin_y - round(0.54 * $dbu)}]
  } else {
    set pin_y [$clock_box yMax]
    set low [expr {$pin_y + round(0.54 * $dbu)}]
    set high [expr {$pin_y + round(5.0 * $dbu)}]
  }
  set name [$inst getName]
  set enable_region [odb::dbRegion_create $block ${name}_gate_enable]
  $enable_region setRegionType INCLUSIVE
  odb::dbBox_create $enable_region [expr {$pin_x - round(5.0 * $dbu)}] $low \
    [expr {$pin_x + round(5.0 * $dbu)}] $high
  set enable_group [odb::dbGroup_create $enable_region ${name}_gate_enable]
  set enable_net [[$inst findITerm ctl_gate_en] getNet]
  dict for {driver_name driver} [cone [list $enable_net] backward 1] {
    if {[is_register $driver]} {
      $enable_group addInst $driver
      puts "place: $driver_name beside $name/clk"
    }
  }
}

# Route top signals on M2 to M7, under the M8 and M9 supply straps
set_routing_layers -signal M2-M7 -clock M4-M7

# Place globally
global_placement -timing_driven -routability_driven -density 0.65

# Stitch the chains by place, buffer the ports, then settle the new wires
source [file join [file dirname [info script]] scan_stitch.tcl]
buffer_ports
global_placement -incremental -timing_driven -routability_driven -density 0.65

# Add the spare groups, legalized and locked
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, load and long wires, then setup
# Setup is repaired 30 ps past zero, because the routes to the stage 9 and log registers in
# the band run longer than the placement's estimate.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 30

# Legalize and join the new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

# Save the placement
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
puts "place: wrote $results/place.odb, $results/place.def and $results/place.v"

# Report timing at the slow corner with OCV
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format end > $results/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $results/place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $results/place_electrical.rpt
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Route globally to see the congestion, and time again on the routes
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
estimate_parasitics -global_routing
puts [format "place: on global routes, worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -max] [total_negative_slack -max]]
