# Hand-off timing read-back

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set failures 0
proc fail {message} {
  global design corner failures
  puts "FAIL: $design $corner $message"
  incr failures
}

# Read the layers, cells and macros
# The kit's Liberty warns of timing groups on output pins in many cells.
suppress_message STA 1212
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# Read the parasitics and count the drivers left without them
# An output pin that the netlist leaves unconnected, or whose net reaches no other pin, has
# no wire to extract, and the SPEF leaves its net out. So has an input port whose net reaches
# no pin (the partition's unread ctl_last). Such drivers are listed and not counted.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unconnected {}
set unloaded {}
set partial -1
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set total $count
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$section ne "unannotated"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      lappend unconnected $name
    } elseif {[llength $pin] == 1 && [llength [get_pins -of_objects [$pin net]]] == 1 \
        && [llength [get_ports -quiet -of_objects [$pin net]]] == 0} {
      lappend unloaded $name
    } elseif {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1 \
        && [llength [set net [get_nets -quiet $name]]] == 1 && [llength [get_pins -quiet -of_objects $net]] == 0} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  }
}
if {![info exists total] || $partial < 0} {
  fail "report_parasitic_annotation gave no counts"
} else {
  puts "handoff_check: $design $corner $total drivers without parasitics: [llength $unannotated] on loaded nets,\
    [llength $unconnected] unconnected ([join $unconnected { }]), [llength $unloaded] on nets without a load\
    ([join $unloaded { }]); $partial partly annotated"
  foreach name $unannotated {
    fail "no parasitics on the net of $name"
  }
  if {$partial > 0} {
    fail "$partial drivers only partly annotated"
  }
}

# Read each mode's constraints, with every warning of the reader an error
# A name that matches nothing is only a warning to the timer, and the constraint is
# then dropped without a word more.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  global sdc_file
  fail "[file tail $sdc_file]: STA-$id $message"
}
foreach mode $::env(HANDOFF_MODES) sdc_file $::env(HANDOFF_SDCS) {
  if {[catch {read_sdc -mode $mode $sdc_file} error]} {
    fail "[file tail $sdc_file]: $error"
    continue
  }
  set_mode $mode
  set clocks [lmap clock [all_clocks] { format "%s %.1f" [get_name $clock] [get_property $clock period] }]
  puts "handoff_check: $design $corner $mode read [file tail $sdc_file], clocks [join $clocks {, }]"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

if {$failures} {
  puts "FAIL: $design $corner $failures faults in the timing views"
  exit 1
}
puts "handoff_check: $design $corner timing views pass"
