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
# passing it unseen. Every register of the design is rising-edge. The spare flops alone have
# their clock tied low, and they are counted apart.
proc is_tied_spare {pin} {
  if {![string match {*spare_g*_dff_*} [get_full_name [$pin instance]]]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match TIELO* [get_property [$driver instance] ref_name]]} {
      return 1
    }
  }
  return 0
}
set earliest ""
set latest ""
set sinks 0
set part_sinks 0
set unclocked {}
set tied_spares 0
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
  if {!$clocked && [is_tied_spare $pin]} {
    incr tied_spares
    continue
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
puts [format "flat_timing: %s %s %d spare flops with their clock tied low, left out" $corner $mode $tied_spares]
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
# The partition's constraints are evaluated in the mode in an interpreter of their own, in
# which only get_ports, the port delays and the false paths are recorded. Each delay keeps
# the port patterns that it was given, and the last one that matches a port binds it, as in
# the timer.
set reader [interp create]
$reader eval {
  set delays {}
  set false_paths {}
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc at_mean_arrival {args} { return {-clock clk} }
  proc get_ports {args} { return [list ports {*}[concat {*}[lsearch -all -inline -not -glob $args -*]]] }
  proc record_delay {kind args} {
    set bound ""
    set value ""
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -max - -min { set bound [string range $word 1 end]; set value [lindex $args [incr i]] }
        -clock - -reference_pin { incr i }
        default {
          if {[lindex $word 0] eq "ports"} {
            set patterns [lrange $word 1 end]
          }
        }
      }
    }
    lappend ::delays [list $kind $bound $value $patterns]
  }
  proc set_input_delay {args} { record_delay input {*}$args }
  proc set_output_delay {args} { record_delay output {*}$args }
  proc set_false_path {args} {
    set check both
    set from {}
    set to {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -setup { set check max }
        -hold { set check min }
        -from { set from [lrange [lindex $args [incr i]] 1 end] }
        -to { set to [lrange [lindex $args [incr i]] 1 end] }
      }
    }
    lappend ::false_paths [list $check $from $to]
  }
  proc set_clock_uncertainty {args} {
    set ::uncertainty([string range [lindex $args 0] 1 end]) [lindex $args 1]
  }
}
$reader eval [list set SIGNOFF_MODE $mode]
set sdc_file [open $::env(PART_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {[catch {$reader eval $sdc_text} message]} {
  lappend failures "cannot read $::env(PART_SDC) in $mode: $message"
}
set part_delays [$reader eval {set delays}]
set part_false_paths [$reader eval {set false_paths}]
foreach edge {setup hold} {
  if {[catch {$reader eval [list set uncertainty($edge)]} value]} {
    lappend failures "no $edge uncertainty in $::env(PART_SDC)"
    set value 0
  }
  set uncertainty($edge) $value
}
interp delete $reader
puts [format "flat_timing: %s %s read %d port delays and %d false paths from %s" $corner $mode \
  [llength $part_delays] [llength $part_false_paths] $::env(PART_SDC)]
set period [get_property [get_clocks clk] period]

# Find the budget that binds a port
# A budget is a list of the value and the patterns that set it, or empty.
proc port_budget {name kind bound} {
  set budget ""
  foreach delay $::part_delays {
    lassign $delay delay_kind delay_bound value patterns
    if {$delay_kind ne $kind || $delay_bound ne $bound} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set budget [list $value $patterns]
      }
    }
  }
  return $budget
}

# Find whether a false path takes a port's check out
proc port_excepted {name kind bound} {
  foreach false_path $::part_false_paths {
    lassign $false_path check from to
    if {$check ne "both" && $check ne $bound} {
      continue
    }
    foreach pattern [expr {$kind eq "input" ? $from : $to}] {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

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

# Group each partition's ports by the budget that binds them
foreach part [dict keys $part_means] {
  set mean [dict get $part_means $part]
  set groups {}
  foreach pin [get_pins $part/*] {
    set name [string range [get_full_name $pin] [string length $part/] end]
    set kind [get_property $pin direction]
    if {$name eq "clk" || $kind ni {input output}} {
      continue
    }
    foreach bound {max min} {
      set budget [port_budget $name $kind $bound]
      if {$budget eq ""} {
        lappend failures "$part/$name: no $bound budget in $::env(PART_SDC) in $mode"
        continue
      }
      lassign $budget value patterns
      set group [list $kind $bound $value $patterns]
      dict lappend groups $group $pin
    }
  }

  # Compare the worst figure of each group with its budget
  # A group that the partition's own constraints take out of the check in this mode, and
  # scan_en, which both modes hold constant, are printed and not judged.
  dict for {group pins} $groups {
    lassign $group kind bound budget patterns
    set label [lindex $patterns 0][expr {[llength $patterns] > 1 ? " and [expr {[llength $patterns] - 1}] more" : ""}]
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
    set name [string range [get_full_name [lindex $pins 0]] [string length $part/] end]
    set excepted [port_excepted $name $kind $bound]
    set held [string match scan_en $name]
    if {$worst eq ""} {
      if {$excepted || $held} {
        puts [format "flat_timing: %s %s %s %s %s %s: not timed, %d pins" $corner $mode $part $label $kind $bound [llength $pins]]
        continue
      }
      lappend failures "$part $label $kind $bound: no timed pin"
      continue
    }
    set over [expr {$bound eq "min" ? $worst < $budget : $worst > $budget}]
    set note ""
    if {$excepted} {
      set note ", not judged: the partition's false path"
    } elseif {$held} {
      set note ", not judged: held constant"
    }
    puts [format "flat_timing: %s %s %s %s %s %s %.1f ps against a budget of %s ps at %s, %d pins, %d untimed, least %s slack %.1f ps%s" \
      $corner $mode $part $label $kind $bound $worst $budget $worst_pin [llength $pins] $untimed $bound $least_slack $note]
    # Late edges are judged at SS and early ones at FF, where the partition's own
    # timing binds them.
    set judged [expr {($bound eq "max") == ($corner eq "SS") && !$excepted && !$held}]
    if {$over && $judged} {
      lappend failures [format "%s %s %s %s %.1f ps against a budget of %s ps" $part $label $kind $bound $worst $budget]
    }
  }
}

# Report the top's port groups
# The sign-off command judges these against the top's budgets; the worst slack of each group
# is printed here for the integration notes, late at SS and early at FF.
set bound [expr {$corner eq "SS" ? "max" : "min"}]
foreach {label pattern} {edge_* edge_* trig_fail* trig_fail* rdo_ready rdo_ready
    "rdo_data*, rdo_valid, rdo_last" {rdo_data* rdo_valid rdo_last} apb_* apb_*
    scan_in* scan_in* scan_out* scan_out*} {
  set least ""
  foreach port [get_ports $pattern] {
    set slack [get_property $port slack_$bound]
    if {$slack ne "" && abs($slack) < 1e9 && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  if {$least eq ""} {
    puts [format "flat_timing: %s %s port %s %s: not timed" $corner $mode $label $bound]
  } else {
    puts [format "flat_timing: %s %s port %s %s slack %.1f ps" $corner $mode $label $bound $least]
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
