# Static drop of one level in one workload

set level $::env(LEVEL)
set workload $::env(WORKLOAD)
puts "power_drop: $level $workload from $::env(DEF)"

# Read the layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# Set each layer's sheet and cut resistance from the kit's wire values
# The technology LEF carries no resistance, and the kit's RC script gives each layer per
# micron at its minimum width. It stops at M7 and V8, so M8 and M9 take M7's sheet
# resistance and V9 takes V8's.
set microns [$tech getDbUnitsPerMicron]
set stream [open $::env(RC_SCRIPT)]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name per_micron]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1e3 * $per_micron * [$layer getWidth] / $microns}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kilohms]} {
    [$tech findLayer $name] setResistance [expr {1e3 * $kilohms}]
  }
}
close $stream
foreach {upper lower} {M8 M7 M9 M7 V9 V8} {
  [$tech findLayer $upper] setResistance [[$tech findLayer $lower] getResistance]
}
foreach name {M1 M6 M7 M9 V1 V9} {
  puts [format "power_drop: %s %.3f ohm" $name [[$tech findLayer $name] getResistance]]
}

# Load each instance's power
# Names in the layout keep the escapes of the netlist, and the power file has none.
set stream [open $::env(POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  dict set power $name $watts
}
close $stream
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr loaded
  }
}
puts [format "power_drop: %s %s %d of %d instances loaded, %.3f mW" $level $workload $loaded \
  [dict size $power] [expr {1e3 * $total}]]
if {$loaded != [dict size $power]} {
  puts "power_drop: FAIL $level $workload [expr {[dict size $power] - $loaded}] instances of the power file are not in the layout"
  exit 1
}

# Solve each rail from its feed points
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $::env(OUT)/$rail.vsrc -voltage_file $::env(OUT)/$rail.voltage.csv
}
puts "power_drop: $level $workload done"
