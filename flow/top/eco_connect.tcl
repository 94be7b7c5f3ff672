# Spare cell connections of a metal-only change

set results $::env(ECO_RESULTS)
file mkdir $results

read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# Record every cell and place of the base
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] "[$inst getMaster] [$inst getLocation] [$inst getOrient]"
}

# Change-list commands
# eco_net adds a net, and eco_connect moves a pin onto a net, off its tie or old net.
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "eco: net $name exists"
  }
}

proc eco_rename {instance name} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || ![$inst rename $name]} {
    error "eco: cannot name $instance $name"
  }
  dict set ::renamed $name $instance
}
set renamed [dict create]

proc eco_connect {instance pin net_name} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $instance]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]

  # Lift dont_touch for the move, since the spares and their ties carry it
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      dict set ::held_nets [$other getName] [list $other [$other isDoNotTouch]]
      $other setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}
set held_nets [dict create]

# Apply the change list
source $::env(ECO_LIST)

# Give the nets their dont_touch back
dict for {name entry} $held_nets {
  lassign $entry net touch
  $net setDoNotTouch $touch
}

# Take the wires off the nets that are routed afresh
foreach name [concat $eco_reroute_nets] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  if {![dict exists $base_places $name] ||
      [dict get $base_places $name] ne "[$inst getMaster] [$inst getLocation] [$inst getOrient]"} {
    puts "eco: FAIL cell $name differs from the base"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $base_places]} {
  error "eco: the change touched cells"
}
puts "eco: [dict size $base_places] cells as in the base, [llength $eco_new_nets] new nets,\
  [llength $eco_reroute_nets] nets to route afresh, [llength $eco_tap_nets] nets to tap"

write_db $results/connected.odb
write_def $results/connected.def
