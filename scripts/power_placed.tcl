# Standard-cell power of the placed top

# Inputs come from the environment: WORKLOAD, LIBS (the slow corner's Liberty, SRAMs and the
# partition's model included), PLATFORM_DIR, SDC, ODB, VCD, SCOPE and, for a routed database,
# RC_RULES. INSTANCES_OUT is optional.
set workload $::env(WORKLOAD)
puts "power_placed: $workload from $::env(VCD) on $::env(ODB)"

# Read the corner and the placed database
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Time it behind its tree on placement estimates, or on extracted wires
# With RC_RULES set, a routed database is extracted with those pattern rules instead, as the
# route stage does for its own report.
set SIGNOFF_MODE func
set clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(RC_RULES)] && $::env(RC_RULES) ne ""} {
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
  puts "power_placed: extracted with $::env(RC_RULES)"
} else {
  estimate_parasitics -placement
}

# Annotate the simulated activity and sum the top's own cells
# The partitions and the SRAMs are left out: their power does not come from this layout.
read_vcd -scope $::env(SCOPE) $::env(VCD)
# With INSTANCES_OUT set, each cell's power is written there as well.
set cell_power 0.0
set cells 0
set out ""
if {[info exists ::env(INSTANCES_OUT)] && $::env(INSTANCES_OUT) ne ""} {
  set out [open $::env(INSTANCES_OUT) w]
  puts $out "instance\tcell\ttotal_w"
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match fake* $cell] || $cell eq "mte_part"} {
    continue
  }
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set cell_power [expr {$cell_power + $total}]
  incr cells
  if {$out ne ""} {
    puts $out "[get_full_name $inst]\t$cell\t$total"
  }
}
if {$out ne ""} {
  close $out
}
if {$cells == 0 || $cell_power <= 0.0} {
  puts "power_placed: FAIL $workload no standard-cell power"
  exit 1
}
puts [format "power_placed: %s top cells %.3f mW over %d cells" $workload [expr {1e3 * $cell_power}] $cells]
