# Timing with coupling counted

# Inputs come from the environment: LEVEL (mte_part, or mte_top, timed flat with its partition
# copies), CORNER (SS for setup, FF for hold), MODE, LIBS, SDC, PART_NETLIST, PART_SPEF,
# TOP_NETLIST and TOP_SPEF for the top, and THREADS. COUPLING (2), PATHS (20), NETS (10),
# and NETS_OUT, which gets the nets that coupling slows most, are optional.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Stop with a failure line when an input is missing
proc give_up {text} {
  puts "coupled_timing: FAIL [env_or LEVEL ?] [env_or CORNER ?] $text"
  exit 1
}

foreach name {LEVEL CORNER MODE LIBS SDC PART_NETLIST PART_SPEF} {
  if {[env_or $name ""] eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set coupling [env_or COUPLING 2]
set path_count [env_or PATHS 20]
set net_count [env_or NETS 10]
switch -- $corner {
  SS { set side max; set check setup }
  FF { set side min; set check hold }
  default { give_up "CORNER $corner is neither SS nor FF" }
}
if {$level ni {mte_part mte_top}} {
  give_up "LEVEL $level is neither mte_part nor mte_top"
}
set inputs [concat $::env(LIBS) [list $::env(SDC) $::env(PART_NETLIST) $::env(PART_SPEF)]]
if {$level eq "mte_top"} {
  foreach name {TOP_NETLIST TOP_SPEF} {
    if {[env_or $name ""] eq ""} {
      give_up "$name is not set"
    }
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing or empty input $file"
  }
}
sta::set_thread_count [env_or THREADS 1]
puts "coupled_timing: $level $corner $mode $check, coupling factor $coupling"

# Read and link the level
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
if {$level eq "mte_top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $level

# Read the parasitics with their couplings kept by pairs of nets
# The timer takes each coupling to ground in both timings; the kept pairs tell which nets
# couple to which, for report_net_couplings.
if {$level eq "mte_top"} {
  read_spef -keep_capacitive_coupling $::env(TOP_SPEF)
  set parts [lsort [lmap cell [get_cells -filter "ref_name == mte_part" *] { get_full_name $cell }]]
  if {![llength $parts]} {
    give_up "no mte_part instance in $::env(TOP_NETLIST)"
  }
  foreach part $parts {
    read_spef -keep_capacitive_coupling -path $part $::env(PART_SPEF)
  }
  puts "coupled_timing: $level read $::env(TOP_SPEF), and $::env(PART_SPEF) for [join $parts {, }]"
} else {
  read_spef -keep_capacitive_coupling $::env(PART_SPEF)
  puts "coupled_timing: $level read $::env(PART_SPEF)"
}

# Constraints of the mode, on the built tree
set SIGNOFF_MODE $mode
set clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Annotation and couplings
# Drivers with part of their parasitics, or an extraction without any coupling, leave nothing
# for the coupled figure to count, so either fails.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  give_up "cannot read report_parasitic_annotation: [string trim $text]"
}
puts "coupled_timing: $level $corner $unannotated drivers without parasitics, $partial with part of them"
if {$partial > 0} {
  fail "$partial drivers with part of their parasitics"
}
with_output_to_variable text { report_net_couplings }
if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9]+(?:\.[0-9]+)?)} $text -> wire_ff coupled_ff unnamed_ff]} {
  give_up "cannot read report_net_couplings: [string trim $text]"
}
puts [format "coupled_timing: %s %s wires %.1f fF, of which coupled %.1f fF (%.1f%%) and %.1f fF to nets without a name here" \
  $level $corner $wire_ff $coupled_ff [expr {$wire_ff > 0 ? 100.0 * $coupled_ff / $wire_ff : 0}] $unnamed_ff]
if {$coupled_ff <= 0} {
  give_up "no coupling capacitance in the parasitics read"
}

# The worst slack on the judged side, in ps, and the endpoints that miss
proc worst {side} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    give_up "no timed $side path"
  }
  return $slack
}

# Timing as sign-off does it
set plain [worst $side]
set plain_count [sta::endpoint_violation_count $side]

# Time with switching neighbours
# The aim's fitted terms and the tree that virtual clocks follow are set apart, so that only
# its crosstalk terms differ from sign-off's timing. At -coupling 1 it must give sign-off's
# figure again.
set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms 1
set_signoff_aim -coupling 1
set control [worst $side]
set_signoff_aim -coupling $coupling
set coupled [worst $side]
set coupled_count [sta::endpoint_violation_count $side]
if {abs($control - $plain) > 0.05} {
  fail [format "the aim without coupling gives %.1f ps against %.1f ps: it counts more than coupling" $control $plain]
}

# The stages of the worst coupled paths
# A stage is a net on a path: the arcs from its driver's input pin on the path to the driver's
# output, and the wire from there to the next pin on the path. Its delay is the worst of
# either edge, over the driver's arcs between those pins, at the judged side, and is taken
# with and without coupling.
proc stage_delay {stage side} {
  lassign $stage from driver load
  set cell 0.0
  if {$from ne ""} {
    set values {}
    foreach edge [get_timing_edges -from $from -to $driver] {
      foreach rf {rise fall} {
        set value [get_property $edge delay_${side}_$rf]
        if {[string is double -strict $value]} {
          lappend values $value
        }
      }
    }
    if {[llength $values]} {
      set cell [tcl::mathfunc::$side {*}$values]
    }
  }
  set wires {}
  foreach rf {rise fall} {
    set at_driver [get_property $driver arrival_${side}_$rf]
    set at_load [get_property $load arrival_${side}_$rf]
    if {[string is double -strict $at_driver] && [string is double -strict $at_load]
        && abs($at_driver) < 1e9 && abs($at_load) < 1e9} {
      lappend wires [expr {$at_load - $at_driver}]
    }
  }
  set wire [expr {[llength $wires] ? [tcl::mathfunc::$side {*}$wires] : 0.0}]
  return [expr {$cell + $wire}]
}

# The worst paths over all path groups, one for each endpoint
set path_ends [find_timing_paths -path_delay $side -group_path_count $path_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set path_ends [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
}}} $path_ends] 0 [expr {$path_count - 1}]]
set paths {}
array set stages {}
foreach path_end $path_ends {
  set pins [lmap point [get_property $path_end points] { get_property $point pin }]
  set endpoint [get_property $path_end endpoint]
  lappend paths [list [get_property $path_end slack] $endpoint]
  for {set k 0} {$k < [llength $pins] - 1} {incr k} {
    set pin [lindex $pins $k]
    set load [lindex $pins [expr {$k + 1}]]
    set net [get_nets -quiet -of_objects $pin]
    set load_net [get_nets -quiet -of_objects $load]
    if {$net eq "" || $load_net eq "" || [get_full_name $net] ne [get_full_name $load_net]} {
      continue
    }
    set from [expr {$k > 0 && ![$pin is_top_level_port] ? [lindex $pins [expr {$k - 1}]] : ""}]
    set name [get_full_name $net]
    set stage [list $from $pin $load]
    set key [join [lmap object $stage { expr {$object eq "" ? "" : [get_full_name $object]} }] ,]
    if {![info exists stages($key)]} {
      set stages($key) [list $name $stage [stage_delay $stage $side] 0]
    }
    lset stages($key) 3 [expr {[lindex $stages($key) 3] + 1}]
  }
}
with_output_to_variable coupled_report {
  report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout net} -digits 1
}

# The same stages and endpoints without coupling
# A net takes the largest change of any of its stages, and the number of paths through them.
set_signoff_aim -off
set again [worst $side]
if {abs($again - $plain) > 0.05} {
  fail [format "timing after the aim gives %.1f ps against %.1f ps before it" $again $plain]
}
set path_lines {}
foreach path $paths {
  lassign $path slack endpoint
  lappend path_lines [format "%.1f ps (uncoupled %.1f ps) at %s" $slack \
    [get_property $endpoint slack_$side] [get_full_name $endpoint]]
}
# A net takes the largest change of any of its stages, and counts the paths through them.
# The copies of a net in the partition instances of the top are taken together, as */NAME.
set copies [expr {$level eq "mte_top" ? $parts : {}}]
proc net_key {name} {
  foreach part $::copies {
    if {[string first $part/ $name] == 0} {
      return "*/[string range $name [string length $part/] end]"
    }
  }
  return $name
}
array set net_delta {}
array set net_paths {}
array set net_name {}
foreach key [array names stages] {
  lassign $stages($key) name stage coupled_delay count
  set delta [expr {$coupled_delay - [stage_delay $stage $side]}]
  set net [net_key $name]
  if {![info exists net_delta($net)] || abs($delta) > abs($net_delta($net))} {
    set net_delta($net) $delta
    set net_name($net) $name
  }
  incr net_paths($net) $count
}

# The coupled share of each net's capacitance, from the kept couplings
# The timing counts couplings to named nets. Those to nets that the netlist does not name,
# such as metal that an abstract stands for, count as ground and are given apart.
proc net_share {name} {
  with_output_to_variable text { report_net_couplings [get_nets $name] }
  if {![regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9]+(?:\.[0-9]+)?)} $text -> wire named unnamed]} {
    return ""
  }
  set total [get_property [get_nets $name] capacitance]
  if {$total eq "" || $total <= 0} {
    return ""
  }
  return [list $named $unnamed $total [expr {100.0 * $named / $total}]]
}
set net_rows {}
foreach net [array names net_delta] {
  set share [net_share $net_name($net)]
  if {$share eq ""} {
    fail "no coupling figures for net $net_name($net)"
    continue
  }
  lappend net_rows [list $net $net_delta($net) $net_paths($net) {*}$share]
}
proc unnamed_note {unnamed} {
  return [expr {$unnamed > 0.005 ? [format ", %.2f fF to unnamed nets" $unnamed] : ""}]
}

# Print the figures
puts $coupled_report
set difference [expr {$coupled - $plain}]
puts [format "coupled_timing: %s %s %s %s worst %.1f ps coupled, %.1f ps uncoupled, difference %+.1f ps; %d endpoints under 0 coupled, %d uncoupled" \
  $level $check $corner $mode $coupled $plain $difference $coupled_count $plain_count]
puts [format "coupled_timing: %s %s %s worst %d paths, coupled and uncoupled slack at their endpoints:" $level $check $corner [llength $paths]]
foreach line $path_lines {
  puts "coupled_timing:   path $line"
}
set sign [expr {$side eq "max" ? "later" : "earlier"}]
puts [format "coupled_timing: %s %s %s top %d nets of those paths by coupled delay (the stage's change with coupling):" \
  $level $check $corner $net_count]
set sort_sign [expr {$side eq "max" ? "-decreasing" : "-increasing"}]
set by_delay [lrange [lsort -real $sort_sign -index 1 $net_rows] 0 [expr {$net_count - 1}]]
foreach row $by_delay {
  lassign $row net delta count named unnamed total share
  puts [format "coupled_timing:   net %+.1f ps on %d paths, coupled %.2f of %.2f fF (%.0f%%%s) %s" \
    $delta $count $named $total $share [unnamed_note $unnamed] $net]
}
puts [format "coupled_timing: %s %s %s top %d nets of those paths by coupled share of their capacitance:" \
  $level $check $corner $net_count]
foreach row [lrange [lsort -real -decreasing -index 6 $net_rows] 0 [expr {$net_count - 1}]] {
  lassign $row net delta count named unnamed total share
  puts [format "coupled_timing:   share %.0f%%, coupled %.2f of %.2f fF%s, stage %+.1f ps on %d paths %s" \
    $share $named $total [unnamed_note $unnamed] $delta $count $net]
}

# Hand the nets by coupled delay to a planted fault
if {[env_or NETS_OUT ""] ne ""} {
  set out [open $::env(NETS_OUT) w]
  foreach row $by_delay {
    puts $out $net_name([lindex $row 0])
  }
  close $out
}

# Judge
# The last line holds the coupled figure; it fails on a negative one, or on any failure above.
set verdict [format "%s %s %s worst %.1f ps (uncoupled %.1f ps)" $level $check $corner $coupled $plain]
if {$coupled < 0} {
  fail [format "coupled %s slack %.1f ps, %d endpoints" $check $coupled $coupled_count]
}
foreach failure $failures {
  puts "coupled_timing: FAIL $level $corner $failure"
}
if {[llength $failures]} {
  puts "coupled_timing: FAIL $verdict"
  exit 1
}
puts "coupled_timing: PASS $verdict"
exit 0
