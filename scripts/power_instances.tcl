# Power of every instance in one workload

set workload $::env(WORKLOAD)
puts "power_instances: $workload from $::env(VCD)"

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

# Write each leaf instance's power
# The SRAMs are written with the activity of their clock and enable pins, from which their
# fixed power is decided later.
set clock_pins {clk rclk wclk}
set enable_pins {ce_in ren_in wen_in}
set out [open $::env(OUT) w]
puts $out "instance\tcell\ttotal_w"
set sram_out [open $::env(SRAM_OUT) w]
puts $sram_out "instance\tcell\tclock_toggles_per_ns\tenable_duty"
set count 0
set srams 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  puts $out "$name\t$cell\t$total"
  incr count
  if {![string match fake* $cell]} {
    continue
  }

  # Take the fastest clock pin and the busiest enable
  set clock_rate 0.0
  set enable_duty 0.0
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    set activity [get_property $pin activity]
    if {$port in $clock_pins} {
      set clock_rate [expr {max($clock_rate, 1e-9 * [lindex $activity 0])}]
    } elseif {$port in $enable_pins} {
      set enable_duty [expr {max($enable_duty, [lindex $activity 1])}]
    }
  }
  puts $sram_out [format "%s\t%s\t%.4f\t%.4f" $name $cell $clock_rate $enable_duty]
  incr srams
}
close $out
close $sram_out
puts "power_instances: $workload wrote $count instances, $srams SRAMs, to $::env(OUT)"
