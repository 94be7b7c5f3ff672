# Worst setup paths to the top's output ports, with both clock paths
#
# Times one top netlist with its partitions at one corner in func, as flat timing does, and
# reports the three worst paths to the readout outputs and the worst to the trigger outputs,
# each with its launch and capture clock paths. A port budget is measured from the register
# nearest the mean clock arrival, so the capture clock path shows which register that is and
# how much clock reconvergence pessimism the path shares with it.
#
# Inputs come from the environment: LIBS, SDC, PART_NETLIST, TOP_NETLIST, PART_SPEF, TOP_SPEF
# and LABEL, which prefixes the summary lines.
set label $::env(LABEL)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mte_top
read_spef $::env(TOP_SPEF)
foreach part [lsort [lmap cell [get_cells -filter "ref_name == mte_part" *] { get_full_name $cell }]] {
  read_spef -path $part $::env(PART_SPEF)
}

set SIGNOFF_MODE func
set clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

set fields {cap slew input_pins nets fanout}
foreach {ports count} {{rdo_data* rdo_valid rdo_last} 3 {trig_fail*} 1} {
  with_output_to_variable text {
    report_checks -path_delay max -to [get_ports $ports] -group_path_count $count \
      -fields $fields -format full_clock_expanded -digits 1
  }
  puts $text
  # One summary line for each path: endpoint, data arrival, reference register, pessimism
  # removed and slack
  foreach block [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {Endpoint: (\S+)} $block -> endpoint]
        || ![regexp {([-0-9.]+)\s+data arrival time} $block -> arrival]
        || ![regexp {\s(\S+)/CLK \([^)]*\)\s*\n[^\n]*clock uncertainty} $block -> reference]
        || ![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $block -> crpr]
        || ![regexp {([-0-9.]+)\s+slack} $block -> slack]} {
      puts "port_paths: $label FAIL a path report could not be read"
      exit 1
    }
    puts "port_paths: $label $endpoint arrival $arrival ps, reference $reference, pessimism removed $crpr ps, slack $slack ps"
  }
}
