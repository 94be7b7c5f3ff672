# Partition placement checks

source [file join [file dirname [info script]] setup.tcl]
set out $::env(BUILD_DIR)

read_db $out/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set faults 0
file mkdir $out/reports

# Every endpoint is timed
set text [with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }]
if {[string trim $report] ne ""} {
  puts "check: constraints\n$report"
  incr faults
} else {
  puts "check: every endpoint is constrained"
}

# Macros stand inside the core, on the grids, apart
# A macro's M4 pins sit on tracks when its y is a multiple of the M4 pitch.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "check: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box yMin] % round(0.048 * $dbu)} {
    puts "check: macro $name is off the grid at [$box xMin] [$box yMin]"
    incr faults
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "check: macro $name overlaps $other"
      incr faults
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: $macros macros checked"

# Cells are legal round the macros
if {[catch {check_placement -verbose} message]} {
  puts "check: placement\n$message"
  incr faults
} else {
  puts "check: placement is legal"
}

# Every supply pin is on its supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "check: $open_pins supply pins unconnected"
  incr faults
} else {
  puts "check: every supply pin is connected"
}

# The grid of each supply reaches its pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/grid_$net.rpt} message]} {
    puts "check: $net grid\n$message"
    incr faults
  } else {
    puts "check: $net grid is connected"
  }
}

if {$faults} {
  error "check: $faults faults"
}
puts "check: passed"
