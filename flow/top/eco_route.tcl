# Routing of a metal-only change with every other wire held

set results $::env(ECO_RESULTS)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $results/connected.def

# Read the change list's net sets, its connections being made already
proc eco_net {args} {}
proc eco_connect {args} {}
proc eco_rename {instance name} {
  dict set ::renamed $instance $name
}
set renamed [dict create]
source $::env(ECO_LIST)
set block [ord::get_db_block]

# Hold a net's wires as special shapes
# The router leaves special nets alone and keeps its spacing to their shapes, so every net
# outside the change stays exactly as routed.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Split a branch off each tapped net
# The new pins and the net's driver, or its pin nearest them where a port drives it, form a
# net of their own, routed as one and joined to the tapped net afterwards. The tapped net
# keeps its wires.
set routed [dict create]
foreach name [concat $eco_new_nets $eco_reroute_nets] {
  dict set routed [[find_net $name] getName] 1
}
set branches {}
set index 0
foreach name $eco_tap_nets {
  set net [find_net $name]
  set new_pins {}
  set old_pins {}
  set listed {}
  foreach entry [dict get $eco_tap_pins $name] {
    lassign $entry instance pin
    if {[dict exists $renamed $instance]} {
      set instance [dict get $renamed $instance]
    }
    lappend listed "[string map {\\ {}} $instance]/$pin"
  }
  foreach iterm [$net getITerms] {
    set key "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {$key in $listed} {
      lappend new_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  if {![llength $new_pins] || ![llength $old_pins]} {
    error "eco: tapped net $name has [llength $new_pins] new and [llength $old_pins] old cell pins"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $new_pins {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $new_pins]}]
  set y [expr {$sum_y / [llength $new_pins]}]
  # Join at the net's driver, whose output pin leaves room beside the held wires
  set best {}
  set best_distance Inf
  foreach iterm $old_pins {
    if {[$iterm isOutputSignal]} {
      set best $iterm
      set best_distance 0
    }
  }
  foreach iterm [expr {$best eq "" ? $old_pins : {}}] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  set branch [odb::dbNet_create $block eco_branch_$index]
  $branch setSigType [$net getSigType]
  foreach iterm [concat $new_pins [list $best]] {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set routed [$branch getName] 1
  lappend branches [list [$net getName] [$branch getName] "[[$best getInst] getName]/[[$best getMTerm] getName]"]
  incr index
}

# Hold every other net
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set count [hold_net $net]
  if {$count} {
    incr held
    incr shapes $count
  }
}
puts "eco: $held nets held with $shapes shapes, [dict size $routed] nets to route"

set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)

# Route the change on the lower layers
set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.0
global_route -congestion_report_file $results/route_congestion.rpt -allow_congestion -verbose
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top -verbose 1

write_def $results/routed.def
set report [open $results/branches.txt w]
foreach branch $branches {
  puts $report $branch
}
close $report
