# Flat timing across the hierarchy

# Inputs come from the environment: CORNER (SS or FF), MODE (func or shift), LIBS (the corner's
# Liberty, macros included), SDC, PART_NETLIST, TOP_NETLIST, PART_SPEF, TOP_SPEF and THREADS.
set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit 100.0
sta::set_thread_count $::env(THREADS)
puts "flat_timing: corner $corner, mode $mode"

# Read the corner's libraries
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Link both levels
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mte_top
set parts [lsort [lmap cell [get_cells -filter "ref_name == mte_part" *] { get_full_name $cell }]]
puts "flat_timing: linked mte_top with partitions $parts"

# Read parasitics of the top and of each partition copy
read_spef $::env(TOP_SPEF)
foreach part $parts {
  read_spef -path $part $::env(PART_SPEF)
}

# Apply the constraints of the mode
# The SDC reads its mode from SIGNOFF_MODE and measures port budgets from the propagated tree
# only once clock_tree_built is set.
set SIGNOFF_MODE $mode
set clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Free scan_en in shift mode
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which
# leaves every partition register untimed in shift mode. With scan_en free, the shift paths
# are timed together with the functional ones at the shift period, a superset of the mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Report slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# Report skew
# Report every clock and pick out clk, because report_clock_skew -clocks stops with an error
# in OpenSTA 3.1.0.
report_clock_skew -hold -digits 1
with_output_to_variable skew_text { report_clock_skew -setup -digits 1 }
puts $skew_text
if {![regexp {Clock clk\M.*?([-0-9.]+)\s+setup skew} $skew_text -> tool_skew]} {
  set tool_skew ""
}

# Find the clock arrival spread
# Every register clock pin of clk counts, in the partitions too, except the SRAMs, whose
# clock pins are no sinks of the register tree. The latest rising arrival at each pin is used.
# A register that no rising clock edge reaches is untimed, so the check fails on it instead of
# passing it unseen. Every register of the design is rising-edge.
set earliest ""
set latest ""
set sinks 0
set part_sinks 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set clocked 0
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*(clock *" [$path tag]]} {
        continue
      }
      if {$edge eq "rise"} {
        set clocked 1
      }
      if {![string match "* clk ^ *" [$path tag]]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
    $paths finish
  }
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
  if {$arrival eq ""} {
    continue
  }
  incr sinks
  if {[string match u_part*/* [get_full_name $pin]]} {
    incr part_sinks
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}

# Print the figures
set failures {}
puts [format "flat_timing: %s %s %d register clock pins without a clock" $corner $mode [llength $unclocked]]
foreach name [lrange [lsort $unclocked] 0 4] {
  puts "flat_timing:   unclocked $name"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins without a clock, left untimed"
}
puts [format "flat_timing: %s %s setup WNS %.1f ps, %d violating endpoints" $corner $mode $setup $setup_violations]
puts [format "flat_timing: %s %s hold WNS %.1f ps, %d violating endpoints" $corner $mode $hold $hold_violations]
if {$tool_skew eq ""} {
  lappend failures "report_clock_skew gave no skew for clk"
} else {
  puts [format "flat_timing: %s %s clk skew %.1f ps (report_clock_skew)" $corner $mode $tool_skew]
}
if {$sinks == 0} {
  lappend failures "no register clock pin of clk has a clock arrival"
} else {
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "flat_timing: %s %s clk arrival spread %.1f ps over %d register clock pins, %d in the partitions" $corner $mode $spread $sinks $part_sinks]
  puts [format "flat_timing:   earliest %.1f ps at %s" {*}$earliest]
  puts [format "flat_timing:   latest %.1f ps at %s" {*}$latest]
}

# Judge
if {$setup < 0} {
  lappend failures [format "setup slack %.1f ps, %d endpoints" $setup $setup_violations]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.1f ps, %d endpoints" $hold $hold_violations]
}
# The skew limit binds the registers' clock pins. The timer's own skew figure also pairs a
# register with the root clock gates' enable checks, whose enables lose the insertion delay
# by design and are timed as gating checks, so it is printed and not judged.
if {$sinks > 0 && $spread > $skew_limit} {
  lappend failures [format "clk arrival spread %.1f ps over %.0f ps" $spread $skew_limit]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_timing: FAIL $corner $mode $failure"
  }
  exit 1
}
puts "flat_timing: PASS $corner $mode"
exit 0
