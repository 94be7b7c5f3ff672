# Floorplan and scan targets

# Inputs come from the environment: LEVEL (mte_part or mte_top), STAGE (floorplan or placed),
# DEF (the layout of that stage), LEFS (technology first) and FLOW_SCRIPTS (the stage scripts
# whose routing-layer settings are checked).
set level $::env(LEVEL)
set stage $::env(STAGE)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set faults 0
proc fault {text} {
  global faults
  puts "check_floorplan: FAIL $text"
  incr faults
}
proc pass {text} {
  puts "check_floorplan: pass $text"
}

# Targets by level
set targets [dict create \
  mte_part [dict create aspect 1.5 utilization 53.0 util_tolerance 1.5 halo_x 1.0 halo_y 1.0 top_layer M6 chains 8 chain_max 500] \
  mte_top  [dict create aspect {} utilization {} util_tolerance {} halo_x 1.08 halo_y 0.54 top_layer M7 chains 10 chain_max 500]]
set target [dict get $targets $level]

proc finish {} {
  global faults level stage
  if {$faults > 0} {
    puts "check_floorplan: $level $stage FAILED with $faults faults"
    exit 1
  }
  puts "check_floorplan: $level $stage PASSED"
  exit 0
}

# Utilization at the floorplan stage
if {$stage eq "floorplan"} {
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
puts [format "check_floorplan: core %.2f x %.2f um, %.0f um2, floorplan utilization %.1f%%" $width $height $core_area $utilization]
if {[dict get $target utilization] ne ""} {
  set goal [dict get $target utilization]
  if {abs($utilization - $goal) > [dict get $target util_tolerance]} {
    fault [format "floorplan utilization %.1f%% is not within %.1f of %.1f%%" $utilization [dict get $target util_tolerance] $goal]
  } else {
    pass [format "floorplan utilization %.1f%%" $utilization]
  }
}
if {[dict get $target aspect] ne ""} {
  set aspect [expr {$width / $height}]
  if {abs($aspect - [dict get $target aspect]) > 0.02} {
    fault [format "core aspect %.3f is not 3:2" $aspect]
  } else {
    pass [format "core aspect %.3f" $aspect]
  }
}

finish
}

# The placed layout
set die [$block getDieArea]
set core [$block getCoreArea]

# Pin sides
proc side_of {box die} {
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}
if {$level eq "mte_part"} {
  set rules {edge_* west clk south rst south ctl_* south cfg_* south fail_* south rdo_* south scan_* south}
} else {
  set rules {edge_* west rdo_* east apb_* north pclk north presetn north trig_* north clk south rst_n south scan_* south}
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq ""} {
    fault "pin $name has no side rule"
    continue
  }
  set box [$bterm getBBox]
  set sides [side_of $box $die]
  incr counted
  if {$want ni $sides} {
    incr misplaced
    if {$misplaced <= 10} {
      fault "pin $name lies on '$sides', not $want"
    }
    continue
  }
  # Edge pins stand in the partition's southern half
  if {$level eq "mte_part" && [string match edge_* $name]} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    if {[$box yMax] > $middle} {
      incr misplaced
      fault "pin $name lies in the northern half"
    }
  }
}
if {$misplaced == 0} {
  pass "$counted pins on their sides"
}

# Macro orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc faces_east {orient} {
  return [expr {$orient in {MY R180}}]
}
if {$level eq "mte_part"} {
  set banks {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$master eq "fakeram7_128x64"} {
      if {![faces_east $orient]} {
        fault "mask bank [$inst getName] is $orient and does not face east"
      } else {
        pass "mask bank [$inst getName] faces east ($orient)"
      }
    } elseif {$master eq "fakeregfile_128x64"} {
      lappend banks $inst
    }
  }
  # Each east-facing bank has a west-facing partner across its own logic
  set mirrored 0
  foreach inst $banks {
    if {![faces_east [$inst getOrient]]} {
      continue
    }
    incr mirrored
    set box [$inst getBBox]
    set partner ""
    foreach other $banks {
      set other_box [$other getBBox]
      if {![faces_east [$other getOrient]] && [$other_box xMin] > [$box xMax] &&
          [$other_box yMin] == [$box yMin]} {
        if {$partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin]} {
          set partner $other
        }
      }
    }
    if {$partner eq ""} {
      fault "accumulator bank [$inst getName] has no facing partner to its east"
    } else {
      set gap [expr {double([[$partner getBBox] xMin] - [$box xMax]) / $dbu}]
      pass [format "accumulator banks %s and %s face each other across %.1f um" [$inst getName] [$partner getName] $gap]
    }
  }
  if {[llength $banks] != 8 || $mirrored != 4} {
    fault "expected 8 accumulator banks, 4 of them mirrored; found [llength $banks] and $mirrored"
  }
  # Banks stand along the north edge
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] > [expr {2 * $dbu}]} {
      fault "accumulator bank [$inst getName] is not along the north edge"
    }
  }
} else {
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[string match u_part* $name]} {
      set want [expr {$name in {u_part2 u_part3} ? "MX" : "R0"}]
      if {$orient ne $want} {
        fault "partition $name is $orient, not $want"
      } else {
        pass "partition $name is $orient"
      }
    }
  }
}

# Channels between partitions and along the die edges
if {$level eq "mte_top"} {
  set boxes [dict create]
  foreach inst $macros {
    if {[string match u_part* [$inst getName]]} {
      dict set boxes [$inst getName] [$inst getBBox]
    }
  }
  if {[dict size $boxes] == 4} {
    set b0 [dict get $boxes u_part0]
    set b1 [dict get $boxes u_part1]
    set b2 [dict get $boxes u_part2]
    set b3 [dict get $boxes u_part3]
    set channels [dict create \
      west [expr {[$b0 xMin] - [$die xMin]}] \
      middle [expr {[$b1 xMin] - [$b0 xMax]}] \
      east [expr {[$die xMax] - [$b1 xMax]}] \
      north [expr {[$die yMax] - [$b0 yMax]}] \
      south [expr {[$b2 yMin] - [$die yMin]}]]
    dict for {name width} $channels {
      set width_um [expr {double($width) / $dbu}]
      if {$width_um > 10.0} {
        fault [format "%s channel is %.3f um wide, over 10 um" $name $width_um]
      } else {
        pass [format "%s channel %.3f um" $name $width_um]
      }
    }
  } else {
    fault "expected four partitions, found [dict size $boxes]"
  }
}

# Keep-outs round macros
set halo_x [expr {round([dict get $target halo_x] * $dbu)}]
set halo_y [expr {round([dict get $target halo_y] * $dbu)}]
set intrusions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_x + 1 && [$box xMin] < [$mbox xMax] + $halo_x - 1 &&
        [$box yMax] > [$mbox yMin] - $halo_y + 1 && [$box yMin] < [$mbox yMax] + $halo_y - 1} {
      if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
      }
      incr intrusions
      if {$intrusions <= 10} {
        fault "cell [$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intrusions == 0} {
  pass "no cell inside a macro keep-out of [dict get $target halo_x] x [dict get $target halo_y] um"
}

# Scan chains
# A chain link may pass through buffers and inverters that repair added.
proc next_links {net} {
  set found {}
  set ends {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list $found $ends]
}
set chained [dict create]
set chains 0
for {set k 0} {$k < [dict get $target chains]} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    fault "port scan_in\[$k\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [next_links $net] found ends
    if {[llength $found] > 1} {
      fault "chain $k forks after $length flops"
      break
    }
    if {[llength $found] == 0} {
      if {"scan_out\[$k\]" in $ends} {
        set ended 1
      }
      break
    }
    set next [lindex $found 0]
    if {[dict exists $chained [$next getName]]} {
      fault "flop [$next getName] is on two chains"
      break
    }
    dict set chained [$next getName] $k
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fault "chain $k does not reach scan_out\[$k\] after $length flops"
  } elseif {$length > [dict get $target chain_max]} {
    fault "chain $k holds $length flops, over [dict get $target chain_max]"
  } else {
    pass "chain $k holds $length flops"
    incr chains
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose > 0} {
  fault "$loose scan flops are on no chain"
} else {
  pass "every scan flop is on a chain"
}

# Routing layers in the flow's settings
set top_layer [dict get $target top_layer]
set settings 0
foreach script $::env(FLOW_SCRIPTS) {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+M\d+-(M\d+)} $line -> upper]} {
      incr settings
      if {$upper ne $top_layer} {
        fault "$script routes signals up to $upper, not $top_layer"
      }
    }
  }
  close $handle
}
if {$settings == 0} {
  fault "no set_routing_layers line in the flow scripts"
} else {
  pass "$settings routing-layer settings end at $top_layer"
}

# Wires already routed stay at or below the top layer
set layer_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getGeometry] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_number} {
      incr high
      break
    }
  }
}
if {$high > 0} {
  fault "$high nets have wires above $top_layer"
} else {
  pass "no signal wire above $top_layer"
}

finish
