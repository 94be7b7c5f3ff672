# Flat timing across the hierarchy

# Inputs come from the environment: CORNER (SS or FF), MODE (func or shift), LIBS (the corner's
# Liberty, macros included), SDC, PART_SDC, PART_NETLIST, TOP_NETLIST, PART_SPEF, TOP_SPEF and
# THREADS.
set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit 100.0
set part_skew_limit 80.0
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
array set part_arrivals {}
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
  if {[regexp {^(u_part[0-9]+)/} [get_full_name $pin] -> part]} {
    incr part_sinks
    lappend part_arrivals($part) $arrival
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

# Find each partition's clock spread and mean arrival
# The partition's port budgets count from the mean clock arrival at its registers.
set part_means {}
foreach part $parts {
  if {![info exists part_arrivals($part)]} {
    lappend failures "no register clock pin in $part has a clock arrival"
    continue
  }
  set values [lsort -real $part_arrivals($part)]
  set part_spread [expr {[lindex $values end] - [lindex $values 0]}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set part_means $part $mean
  puts [format "flat_timing: %s %s %s clk arrival spread %.1f ps over %d register clock pins, mean %.1f ps" \
    $corner $mode $part $part_spread [llength $values] $mean]
  if {$part_spread > $part_skew_limit} {
    lappend failures [format "%s clk arrival spread %.1f ps over %.0f ps" $part $part_spread $part_skew_limit]
  }
}

# Read the partition's port budgets
# Each group's budget is taken from the partition's own constraints, in ps from its mean
# clock arrival.
set sdc_file [open $::env(PART_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set budgets {}
# A pin belongs to the first group whose pattern it matches. Both modes hold scan_en
# constant, so its group is left out.
set groups {test_inputs input scan_en edge_inputs input edge_* reset_inputs input rst
  gate_inputs input ctl_gate_en scan_inputs input scan_* band_inputs input *
  scan_outputs output scan_* band_outputs output *}
foreach {group kind pattern} $groups {
  foreach bound {max min} {
    if {[regexp "set_${kind}_delay \\{\\*\\}\\\$outside -$bound (-?\[0-9.\]+) \\\$$group\\M" $sdc_text -> value]} {
      dict set budgets $group $bound $value
    } else {
      lappend failures "no $bound budget for $group in $::env(PART_SDC)"
      dict set budgets $group $bound ""
    }
  }
}
foreach edge {setup hold} {
  if {[regexp "set_clock_uncertainty -$edge (\[0-9.\]+)" $sdc_text -> value]} {
    set uncertainty($edge) $value
  } else {
    lappend failures "no $edge uncertainty in $::env(PART_SDC)"
    set uncertainty($edge) 0
  }
}
set period [get_property [get_clocks clk] period]

# Compare what the top gives each partition port with its budget
# Each figure is in the terms of the partition's set_input_delay or set_output_delay. An
# input's is its latest or earliest arrival less the mean. An output's is the delay that
# the top's capture puts after the pin, from the required times less the clock uncertainty,
# which the partition's own timing adds too. A late figure must not exceed its budget and
# an early one must not fall below it.
proc port_figure {pin kind bound mean period} {
  set values {}
  foreach rf {rise fall} {
    set arrival [get_property $pin arrival_${bound}_$rf]
    set slack [get_property $pin slack_${bound}_$rf]
    if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e9 || abs($slack) > 1e9} {
      continue
    }
    if {$kind eq "input"} {
      lappend values [expr {$arrival - $mean}]
    } elseif {$bound eq "max"} {
      lappend values [expr {$period + $mean - ($arrival + $slack) - $::uncertainty(setup)}]
    } else {
      lappend values [expr {$mean - ($arrival - $slack) + $::uncertainty(hold)}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  if {$bound eq "min"} {
    return [tcl::mathfunc::min {*}$values]
  }
  return [tcl::mathfunc::max {*}$values]
}

if {$mode eq "func"} {
  foreach part [dict keys $part_means] {
    set mean [dict get $part_means $part]
    foreach {group kind pattern} $groups {
      if {$group eq "test_inputs"} {
        continue
      }
      set pins {}
      foreach pin [get_pins $part/*] {
        set name [string range [get_full_name $pin] [string length $part/] end]
        set direction [get_property $pin direction]
        if {$name eq "clk" || $direction ne $kind} {
          continue
        }
        foreach {first first_kind first_pattern} $groups {
          if {$first_kind eq $direction && [string match $first_pattern $name]} {
            break
          }
        }
        if {$first eq $group} {
          lappend pins $pin
        }
      }
      foreach bound {max min} {
        set budget [dict get $budgets $group $bound]
        set worst ""
        set worst_pin ""
        set untimed 0
        set least_slack ""
        foreach pin $pins {
          set figure [port_figure $pin $kind $bound $mean $period]
          if {$figure eq ""} {
            incr untimed
            continue
          }
          set slack [get_property $pin slack_$bound]
          if {$least_slack eq "" || $slack < $least_slack} {
            set least_slack $slack
          }
          set later [expr {$bound eq "min" ? $figure < $worst : $figure > $worst}]
          if {$worst eq "" || $later} {
            set worst $figure
            set worst_pin [get_full_name $pin]
          }
        }
        if {$worst eq "" || $budget eq ""} {
          lappend failures "$part $group $bound: no timed pin or no budget"
          continue
        }
        set over [expr {$bound eq "min" ? $worst < $budget : $worst > $budget}]
        puts [format "flat_timing: %s %s %s %s %s %.1f ps against a budget of %s ps at %s, %d pins, %d untimed, least %s slack %.1f ps" \
          $corner $mode $part $group $bound $worst $budget $worst_pin [llength $pins] $untimed $bound $least_slack]
        # Late edges are judged at SS and early ones at FF, where the partition's own
        # timing binds them.
        set judged [expr {($bound eq "max") == ($corner eq "SS")}]
        if {$over && $judged} {
          lappend failures [format "%s %s %s %.1f ps against a budget of %s ps" $part $group $bound $worst $budget]
        }
      }
    }
  }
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
