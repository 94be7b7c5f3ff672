# Standard-cell power of one workload

# Inputs come from the environment: WORKLOAD, LIBS (the slow corner's Liberty, SRAMs included),
# SDC, PART_NETLIST, TOP_NETLIST, PART_SPEF, TOP_SPEF, VCD and SCOPE.
set workload $::env(WORKLOAD)
set least_annotated 95.0
puts "power: $workload from $::env(VCD)"

# Read the corner's libraries
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Link both levels with their parasitics
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mte_top
set parts [lsort [lmap cell [get_cells -filter "ref_name == mte_part" *] { get_full_name $cell }]]
read_spef $::env(TOP_SPEF)
foreach part $parts {
  read_spef -path $part $::env(PART_SPEF)
}

# Apply the functional constraints
set SIGNOFF_MODE func
set clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Annotate the simulated activity
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_power -digits 4

# Sum power by level, leaving the SRAMs out
# The SRAMs' own power is fixed by the requirements and is not standard-cell power.
set levels [concat top $parts]
foreach level $levels {
  set power($level) 0.0
  set clocked($level) 0
  set registers($level) 0
}
set distribution 0
set distribution_clocked 0
set sram_power 0.0
set pins 0
set simulated 0
set clock_pins 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set name [get_full_name $inst]
  set level top
  regexp {^(u_part[0-9]+)/} $name -> level
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set cell [get_property $inst ref_name]
  if {[string match fake* $cell]} {
    set sram_power [expr {$sram_power + $total}]
    continue
  }
  set power($level) [expr {$power($level) + $total}]

  # Count annotated pins and registers whose clock toggles
  # The timer takes a free-running clock pin's activity from its clock, not from the dump.
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    incr pins
    set activity [get_property $pin activity]
    switch -- [lindex $activity 2] {
      vcd {
        incr simulated
      }
      clock {
        incr clock_pins
      }
    }
    if {[get_property $pin is_register_clock]} {
      incr registers($level)
      if {[lindex $activity 0] > 0} {
        incr clocked($level)
      }
      if {[string match u_edge_in.gen_distribute* $name]} {
        incr distribution
        if {[lindex $activity 0] > 0} {
          incr distribution_clocked
        }
      }
    }
  }
}

# Print the figures
set failures {}
set share [expr {$pins ? 100.0 * ($simulated + $clock_pins) / $pins : 0.0}]
puts [format "power: %s annotated %d of %d standard-cell pins (%.1f%%), %d from the dump and %d clock pins" \
  $workload [expr {$simulated + $clock_pins}] $pins $share $simulated $clock_pins]
if {$share < $least_annotated} {
  lappend failures [format "only %.1f%% of the pins have simulated activity" $share]
}
set cell_power 0.0
foreach level $levels {
  set cell_power [expr {$cell_power + $power($level)}]
  puts [format "power: %s %s %.3f mW, %d of %d register clock pins toggling" \
    $workload $level [expr {1e3 * $power($level)}] $clocked($level) $registers($level)]
}
puts [format "power: %s SRAMs %.3f mW, not counted" $workload [expr {1e3 * $sram_power}]]
puts [format "power: %s %d of %d distribution register clock pins toggling" $workload $distribution_clocked $distribution]
puts [format "power: %s standard_cell_mw %.4f" $workload [expr {1e3 * $cell_power}]]
if {$cell_power <= 0.0} {
  lappend failures "no standard-cell power"
}
foreach failure $failures {
  puts "power: FAIL $workload $failure"
}
exit [llength $failures]
