# Partition routing

source [file join [file dirname [info script]] corners.tcl]
set out $::env(BUILD_DIR)

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# Route on M2 to M6, clocks from M4
# The supply pins stand on M6 and the top owns M7 and above.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
file mkdir $out/reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the grid's M1 to M2 cuts, by rail
# The grid drops a stack from each M1 rail to every M5 strap of its net, and the kit's
# deck keeps other V1 cuts 30 nm from their corners, a rule that the LEF does not hold.
set grid_cuts {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      if {[[[$sbox getBlockVia] getBottomLayer] getName] eq "M1"} {
        set box [$sbox getBox]
        dict lappend grid_cuts [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Move scan flops off the grid's cuts
# SDFHx1 to SDFHx3 hold V1 cuts of their own 36 nm from a rail, 0.216 and 1.206 um from
# their left edge, which neither the LEF nor the router sees. A flop whose cut stands
# within 30 nm of a grid cut's corner on its rail is stepped along its row until clear.
set flop_cut_offsets {0.216 1.206}
set site [ord::microns_to_dbu 0.054]
set reach [ord::microns_to_dbu 0.03]
proc flop_cuts_clash {inst x} {
  global grid_cuts flop_cut_offsets reach
  set box [$inst getBBox]
  set rail [expr {[$inst getOrient] in {MX R180} ? [$box yMax] : [$box yMin]}]
  if {![dict exists $grid_cuts $rail]} {
    return 0
  }
  foreach offset $flop_cut_offsets {
    set cut_left [expr {$x + [ord::microns_to_dbu $offset]}]
    set cut_right [expr {$cut_left + [ord::microns_to_dbu 0.018]}]
    foreach cut [dict get $grid_cuts $rail] {
      lassign $cut left right
      if {$cut_right > $left - $reach && $cut_left < $right + $reach} {
        return 1
      }
    }
  }
  return 0
}

proc clear_flop_cuts {} {
  global block site

  # Step each flop that clashes and hold it while its neighbours are legalized
  # Three rounds, because legalizing can bring other flops onto cuts.
  for {set round 0} {$round < 3} {incr round} {
    set held {}

    # Note the cells that stay put, the blockages, and the SRAMs with their keep-out
    set fixed {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} {
        set halo [ord::microns_to_dbu 1.0]
        lappend fixed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      } elseif {[$inst getPlacementStatus] ne "PLACED"} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    foreach inst [$block getInsts] {
      if {![regexp {^SDFHx[123]_} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {![flop_cuts_clash $inst $x]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set new_x [expr {$x + $step * $site}]
        set free 1
        foreach box $held {
          lassign $box other_x other_y other_width
          if {$other_y == $y && $new_x < $other_x + $other_width + $site && $other_x < $new_x + $width + $site} {
            set free 0
          }
        }
        set top [expr {$y + [[$inst getMaster] getHeight]}]
        foreach box $fixed {
          lassign $box left bottom right upper
          if {$new_x < $right && $left < $new_x + $width && $y < $upper && $bottom < $top} {
            set free 0
          }
        }
        if {$free && ![flop_cuts_clash $inst $new_x]} {
          $inst setLocation $new_x $y
          $inst setPlacementStatus FIRM
          lappend held [list $new_x $y $width $inst]
          break
        }
      }
    }
    detailed_placement
    foreach box $held {
      [lindex $box 3] setPlacementStatus PLACED
    }
    puts "route: round $round, [llength $held] scan flops stepped off grid cuts"
    if {![llength $held]} {
      break
    }
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx[123]_} [[$inst getMaster] getName]] && [flop_cuts_clash $inst [lindex [$inst getLocation] 0]]} {
      incr left
    }
  }
  puts "route: $left scan flops left within reach of grid cuts"
}

clear_flop_cuts

# Keep routed V1 cuts off the grid's cut corners
# Blockages on V1 beside each grid stack steer the router. They are taken out again
# once the nets are routed.
set v1 [$tech findLayer V1]
set keep_outs {}
dict for {rail cuts} $grid_cuts {
  foreach cut $cuts {
    lassign $cut left right
    set bottom [expr {$rail - [ord::microns_to_dbu 0.009] - $reach}]
    set top [expr {$rail + [ord::microns_to_dbu 0.009] + $reach}]
    lappend keep_outs [odb::dbObstruction_create $block $v1 [expr {$left - $reach}] $bottom $left $top]
    lappend keep_outs [odb::dbObstruction_create $block $v1 $right $bottom [expr {$right + $reach}] $top]
  }
}

# Keep vias off the SRAMs' pin edges
# The router stepped onto M5 just inside a bank's pin edge, and the M4 landing then
# touched the bank's own supply stripe beside the pin. A strip of M5 blockage 70 nm wide
# along each pin edge sends it up outside the bank.
set m5 [$tech findLayer M5]
set strip [ord::microns_to_dbu 0.07]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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
global_route -congestion_report_file $out/reports/route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: global, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# Repair timing on the global routes
# ROUTE_SETTINGS may name files of the router's own settings for the repair, such as timing
# with coupling counted (run xtalk-01-coupled). Timing with coupling counted already pays for
# what switching neighbours take from hold, so such a run sets a smaller ROUTE_HOLD_MARGIN.
global_route -start_incremental
if {[info exists ::env(ROUTE_SETTINGS)]} {
  foreach settings $::env(ROUTE_SETTINGS) {
    source $settings
    puts "route: settings from $settings"
  }
}
repair_design
set hold_margin 10
if {[info exists ::env(ROUTE_HOLD_MARGIN)] && $::env(ROUTE_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
}
repair_timing -setup -hold -hold_margin $hold_margin

# Give a buffer to every output whose net also feeds logic
# Sign-off wants a port kept apart from logic, and repair can leave an output on the net of
# a flop that also feeds the next cell, as it did with a chain's last flop.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 1} {
    continue
  }
  # Move the driver and the logic to a new net, so that the port keeps its net's name
  set inst [odb::dbInst_create $block $port_buffer output_buffer_$buffered]
  set inner_net [odb::dbNet_create $block output_net_$buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$inst findITerm A] connect $inner_net
  [$inst findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr buffered
}
puts "route: $buffered outputs given a buffer"
detailed_placement
clear_flop_cuts
check_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "route: repaired, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# Check antennas on the global routes
# The kit's LEF has neither antenna rules nor a diode cell, so repair_antennas has nothing
# to insert. The detailed router mends what the rules would find with metal bridges, and
# the check after it stops the stage on any that are left.
set antennas [check_antennas -report_file $out/reports/route_antennas_global.rpt]
puts "route: $antennas antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Repair again on the detailed routes, where ROUTED_REPAIR names a step for it
# The step ends the settings of ROUTE_SETTINGS, so that the views are timed without them.
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  source $::env(ROUTED_REPAIR)
  puts "route: repaired on the detailed routes by $::env(ROUTED_REPAIR)"
}
set antennas [check_antennas -report_file $out/reports/route_antennas.rpt]
puts "route: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  error "route: $antennas antenna violations left, in $out/reports/route_antennas.rpt"
}

# Take the blockages out again
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

# Fill the rows
# The placement blockages at the row ends go first, so that fill joins every row's n-well
# to its taps.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the stage and the final views
# They are written ahead of extraction, which drops the router's patches.
file mkdir $out/final
write_db $out/route.odb
write_def $out/route.def
write_db $out/final/$::env(DESIGN).odb
write_def $out/final/$::env(DESIGN).def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final/$::env(DESIGN).v

# Report timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/reports/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/reports/route_hold.rpt
foreach corner {slow fast} {
  puts [format "route: extracted, %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  report_clock_skew -corner $corner -digits 1
}
