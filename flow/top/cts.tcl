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
# routed. Each leaf buffer whose output edge is over 32 ps at SS on the placement takes
# the strongest buffer. At 40 ps, a BUFx4 leaf behind a band gate kept its edge and gave
# 67.6 ps at TT.
estimate_parasitics -placement
set strengthened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_leaf* [$inst getName]] || $master eq "BUFx12f_ASAP7_75t_L"} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/Y] slew_max] > 32} {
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

# Clock the edge input registers ahead of the mean
# Input hold counts from the registers' mean clock arrival, and the stage 1 registers at the
# tree's west end came 14 to 29 ps after it at SS. Their hold buffers toggle with the probes'
# edges in every workload (1,283 of them, 0.365 mW in idle in run power-04-idle-breakdown).
# The edge input registers, the position gates, the level trackers and the distribution gates
# on each leaf net therefore move to a new buffer beside them, hung in turn on the leaf's
# input net and the two nets above it. Each try is timed, and the group keeps the highest net
# at which its earliest register stays within edge_limit ps of the mean at both corners,
# which leaves room under the port registers' limit of 40 ps (5% of 0.800 ns) for the routed
# wires. At 30 ps, four registers came 40.1 ps ahead once routed (run trial-03-period). A gate
# counts by the registers it clocks. The trackers and distribution gates move too, because
# with stage 1 alone ahead, 2,170 hold buffers on its outputs drew 0.47 mW at full load. The
# buffer is small and the climb short, because buffers of the leaf's size loaded the nets
# above enough to clock the framer's gate-enable registers 47 ps later, and small buffers
# hung higher up loaded the root until every register came 86 ps later (run
# top-08-idle-gates).
set edge_limit 25.0
proc is_edge_input {name} {
  expr {[string match {u_edge_in.valid_stage1*} $name] || [string match {u_edge_in.level_stage1*} $name]
    || [string match {u_edge_in.record_start*} $name] || [string match {u_edge_in.gen_position*.u_icg} $name]
    || [string match {u_edge_in.level\[*} $name] || [string match {u_edge_in.known\[*} $name]
    || [string match {u_edge_in.gen_distribute*.u_icg} $name]}
}
proc clock_arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return $times
}
proc timed_pins {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list [get_pins "[$inst getName]/CLK"]]
  }
  set pins {}
  set front [list [[$inst findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[string match BUF* [[$load_inst getMaster] getName]]} {
          lappend next [[$load_inst findITerm Y] getNet]
        } elseif {[$load isClocked]} {
          lappend pins [get_pins "[$load_inst getName]/[[$load getMTerm] getName]"]
        }
      }
    }
    set front $next
  }
  return $pins
}
estimate_parasitics -placement
set means {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  dict set means $corner [::clock_arrival::mean $pins]
}
set edge_leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_edge_input [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [[$clock_pin getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    continue
  }
  dict lappend edge_leaves [[$leaf getInst] getName] $clock_pin
}
set moved_pins 0
set loaded_nets {}
set edge_chains [dict create]
dict for {leaf_name clock_pins} $edge_leaves {
  set leaf [$block findInst $leaf_name]
  set leaf_input [[$leaf findITerm A] getNet]

  # Split the edge loads off to a buffer of their own beside them
  set load_pins {}
  set timed {}
  set x 0
  set y 0
  foreach clock_pin $clock_pins {
    lappend load_pins "[[$clock_pin getInst] getName]/CLK"
    lappend timed {*}[timed_pins $clock_pin]
    lassign [centre [$clock_pin getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $clock_pins]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load_pins \
    -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
    -buffer_name clkbuf_edge -net_name clknet_edge
  set buffer_input [[[[[lindex $clock_pins 0] getNet] getFirstOutput] getInst] findITerm A]
  set chain {}
  set net $leaf_input
  while {$net ne "NULL"} {
    lappend chain [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set edge_chains [[$buffer_input getInst] getName] $chain

  # Try the leaf's own input net and the two nets above it
  set chosen NULL
  set chosen_range ""
  set net $leaf_input
  set level 0
  while {$net ne "NULL" && $level < 3} {
    incr level
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set fits 1
    set range {}
    foreach corner {slow fast} {
      set offsets [lsort -real [lmap time [clock_arrivals $timed $corner] { expr {$time - [dict get $means $corner]} }]]
      lappend range [format "%s %+.1f to %+.1f ps" $corner [lindex $offsets 0] [lindex $offsets end]]
      if {![llength $offsets] || [lindex $offsets 0] < -$edge_limit} {
        set fits 0
      }
    }
    if {!$fits} {
      break
    }
    set chosen $net
    set chosen_range [join $range ", "]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen eq "NULL"} {
    set chosen $leaf_input
    set chosen_range "none within the limit"
  }
  $buffer_input disconnect
  $buffer_input connect $chosen
  lappend loaded_nets $chosen
  incr moved_pins $count
  puts "cts: $count edge input clock pins of $leaf_name on a buffer hung on [$chosen getName], $chosen_range"
}
puts "cts: $moved_pins edge input clock pins on buffers of their own"

# Hang the leaves of late registers one stage higher
# The framer's gate-enable registers beside the partitions' clock pins sit at the end of the
# deepest branch, and one came 54.5 ps after the mean at SS against the port registers' limit
# of 44.4 ps. At a threshold of 35 ps another still came 45.0 ps after it. A leaf buffer whose registers all come more than late_limit ps after the mean
# at SS moves to the net above its driver, which takes out one buffer stage.
set late_limit 30.0
estimate_parasitics -placement
set sink_arrivals [dict get [::clock_arrival::sinks clk] slow]
set mean_slow [::clock_arrival::mean $sink_arrivals]
set late_leaves [dict create]
dict for {pin time} $sink_arrivals {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend late_leaves [[$driver getInst] getName] [expr {$time - $mean_slow}]
  }
}
set raised 0
dict for {leaf_name offsets} $late_leaves {
  if {[tcl::mathfunc::min {*}$offsets] <= $late_limit} {
    continue
  }
  set leaf [$block findInst $leaf_name]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set above [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
    continue
  }
  set target [[[$above getInst] findITerm A] getNet]
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $target
  lappend loaded_nets $target
  incr raised
  puts [format "cts: %s hung on %s, its %d registers %.1f ps or more after the mean" $leaf_name \
    [$target getName] [llength $offsets] [tcl::mathfunc::min {*}$offsets]]
}
puts "cts: $raised leaf buffers of late registers hung one stage higher"

# Strengthen the drivers of the nets that took new loads
# The two steps above judge each move alone, and the buffers that they hang on a net add
# up. At 0.800 ns, 17 of them on one BUFx6f branch clocked 79 edge input registers up to
# 68 ps after the mean (run trial-03-period). Each such driver takes the strongest buffer.
set strengthened 0
foreach net [lsort -unique $loaded_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
    continue
  }
  replace_cell [$inst getName] BUFx12f_ASAP7_75t_L
  incr strengthened
}
puts "cts: $strengthened drivers of loaded clock nets strengthened"

# Trim each edge input group to the port registers' limit
# The edge input step judges a group before the later moves and the strengthened drivers
# shift it, so at 0.800 ns groups ended up to 38.8 ps ahead of the mean on the placement, and
# six registers 43.8 ps after it once routed, against 40 ps (run clock-01-port-skew). Sizing
# a group's buffer down made it earlier still, because the smaller input sped up the net
# above. For a few rounds, a group whose earliest register comes more than trim_limit ps
# ahead of the mean at either corner moves one net down its chain towards its old leaf, and
# one whose latest comes more than trim_limit ps after it moves one net up. A move is timed
# and kept only if it brings the group's farthest register nearer the mean.
set trim_limit 25.0
proc group_offsets {timed means} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets {*}[lmap time [clock_arrivals $timed $corner] { expr {$time - [dict get $means $corner]} }]
  }
  return $offsets
}
proc farthest {offsets} {
  expr {max(-[tcl::mathfunc::min {*}$offsets], [tcl::mathfunc::max {*}$offsets])}
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict set means $corner [::clock_arrival::mean $pins]
  }
  set trimmed 0
  dict for {name chain} $edge_chains {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set timed {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend timed {*}[timed_pins $iterm]
      }
    }
    set offsets [group_offsets $timed $means]
    if {![llength $offsets]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    set index [lsearch -exact $chain [[$input getNet] getName]]
    if {$index < 0 || ($earliest < -$trim_limit && $latest > $trim_limit)} {
      continue
    } elseif {$earliest < -$trim_limit} {
      set next [expr {$index - 1}]
    } elseif {$latest > $trim_limit} {
      set next [expr {$index + 1}]
    } else {
      continue
    }
    if {$next < 0 || $next >= [llength $chain]} {
      continue
    }
    set old_net [$input getNet]
    $input disconnect
    $input connect [$block findNet [lindex $chain $next]]
    estimate_parasitics -placement
    set moved [group_offsets $timed $means]
    if {[llength $moved] && [farthest $moved] < [farthest $offsets]} {
      incr trimmed
      puts [format "cts: round %d, %s from %s to %s, %+.1f to %+.1f ps now %+.1f to %+.1f ps" $round $name \
        [$old_net getName] [lindex $chain $next] $earliest $latest \
        [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
    } else {
      $input disconnect
      $input connect $old_net
    }
  }
  puts "cts: round $round, $trimmed edge input groups trimmed"
  if {!$trimmed} {
    break
  }
}

# Report the edge input registers against the mean at both corners
estimate_parasitics -placement
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  set offsets {}
  dict for {pin time} $pins {
    set name [get_full_name [$pin instance]]
    if {[is_edge_input $name] || [string match {u_edge_in.gen_position*} $name]} {
      set driver [[[[ord::get_db_block] findITerm [get_full_name $pin]] getNet] getFirstOutput]
      set driver_name [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
      lappend offsets [list [expr {$time - $mean}] $name $driver_name]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  puts [format "cts: %s edge input registers %+.1f to %+.1f ps from the mean of %.1f ps, %d registers" $corner \
    [lindex $offsets 0 0] [lindex $offsets end 0] $mean [llength $offsets]]
  foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
    puts [format "cts: %s   %+.1f ps %s behind %s" $corner {*}$entry]
  }
}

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
