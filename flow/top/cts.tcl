# Top-level clock tree

source [file join [file dirname [info script]] corners.tcl]
set results $::env(TOP_RESULTS)

read_db $results/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Price clock wires as M5
set_wire_rc -clock -layer M5

# Build the trees
# The trunk leaves the clock pin at the south end of the middle channel and climbs it to the
# band, where the tree fans out to the top's registers and the partitions' clock pins. The
# partitions' insertion delay, from their timing models, is balanced against the top's
# registers. The tree's own skew is bound at 35 ps, against the flat 100 ps that also holds
# the partition's own 23. Edges at the registers aim at 40 ps at SS, so that they stay under
# the 60 ps that sign-off allows at TT once routed.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 35 \
  -max_slew 40 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 20

# Hang each far clock buffer on its driver's driver
# Clustering gave one branch buffer at the south end of the west column four leaves beside
# it and two 86 um away, which clocked 44 edge input registers 50 ps after the rest and
# broke the port registers' skew limit of 44 ps. A buffer load more than 40 um from its
# driver moves to the net above when that net's driver is nearer by 40 um or more. Moved
# alone, the load lost a buffer stage with the wire and clocked its registers up to 45 ps
# ahead of the port registers' mean, so a new buffer beside it keeps the stage.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc apart {box other} {
  lassign [centre $box] x y
  lassign [centre $other] other_x other_y
  ord::dbu_to_microns [expr {abs($x - $other_x) + abs($y - $other_y)}]
}
set rehung 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set above [[[$inst findITerm A] getNet] getFirstOutput]
  if {$above eq "NULL" || ![string match clkbuf_* [[$above getInst] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![string match clkbuf_* [[$iterm getInst] getName]]} {
      continue
    }
    set own [apart [$iterm getBBox] [$inst getBBox]]
    set upper [apart [$iterm getBBox] [[$above getInst] getBBox]]
    if {$own > 40.0 && $upper < $own - 40.0} {
      $iterm disconnect
      $iterm connect [$above getNet]
      lassign [centre [$iterm getBBox]] load_x load_y
      insert_buffer -buffer_cell [[$inst getMaster] getName] \
        -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] \
        -buffer_name clkbuf_rehung -net_name clknet_rehung
      puts [format "cts: %s hung on %s through a %s beside it, %.1f um from it instead of %.1f um" \
        [[$iterm getInst] getName] [[$above getInst] getName] [[$inst getMaster] getName] $upper $own]
      incr rehung
    }
  }
}
puts "cts: $rehung clock buffers hung one stage higher"

# Give a tree to every gate that got none
# The tree builder leaves a gate with few registers driving them bare, and sign-off
# wants a built tree on every clock net.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set loads [expr {[llength [$net getITerms]] - 1}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
      -buffer_name gate_tree -net_name gate_tree_net
    puts "cts: buffer on [$net getName] behind [$inst getName], $loads loads"
  }
}

# Strengthen the leaf buffers with slow edges
# A few leaves behind the clock gates still gave edges over sign-off's 60 ps at TT once
# routed. Each leaf buffer whose output edge is over 40 ps at SS on the placement takes
# the strongest buffer.
estimate_parasitics -placement
set strengthened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_leaf* [$inst getName]] || $master eq "BUFx12f_ASAP7_75t_L"} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/Y] slew_max] > 40} {
    replace_cell [$inst getName] BUFx12f_ASAP7_75t_L
    incr strengthened
  }
}
puts "cts: $strengthened leaf buffers strengthened"

# Read the constraints again behind the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold at both corners
# A hold margin of 10 ps covers the fast corner's gap to extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 10

# Buffer the ports that repair left bare
# Sign-off wants a buffer of its own at every switching port, and repair takes out the
# port buffers that it finds no use for.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
  } else {
    set driver [$net getFirstOutput]
    set bare [expr {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]}]
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
puts "cts: $port_buffers ports buffered again"
detailed_placement
check_placement

# Join new cells to the supplies
global_connect

# Save the stage
write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
puts "cts: wrote $results/cts.odb, $results/cts.def and $results/cts.v"

# Report the tree and timing at both corners
# Skew and latency are reported twice: at the top's own clock pins, and with the
# partitions' insertion delay added at their clock pins, as in flat timing.
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $results/cts_hold.rpt
foreach corner {slow fast} {
  puts [format "cts: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach corner {slow fast} {
  puts "cts: $corner clock tree"
  report_clock_skew -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1 -include_internal_latency
  report_clock_latency -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1 -include_internal_latency
}
