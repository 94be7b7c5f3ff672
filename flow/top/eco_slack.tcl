# Slack of the base top's AND inputs

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the setup slack at SS of every input of every AND cell
set report [open $::env(ECO_SLACKS) w]
set count 0
foreach cell [get_cells -filter "ref_name =~ AND*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    puts $report "[get_full_name $pin] [format %.1f [get_property $pin slack_max]]"
    incr count
  }
}
close $report
puts "eco: slack of $count AND inputs in $::env(ECO_SLACKS)"
