# Worst paths by group

# Inputs come from the environment as for flat timing: LIBS, SDC, PART_NETLIST, TOP_NETLIST,
# PART_SPEF, TOP_SPEF and THREADS, with CORNER naming the libraries' corner.
sta::set_thread_count $::env(THREADS)
puts "path_groups: corner $::env(CORNER), mode func"

# Read the libraries and link both levels
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mte_top
set parts [lsort [lmap cell [get_cells -filter "ref_name == mte_part" *] { get_full_name $cell }]]

# Read parasitics of the top and of each partition copy
read_spef $::env(TOP_SPEF)
foreach part $parts {
  read_spef -path $part $::env(PART_SPEF)
}

# Apply the functional constraints on the built tree
set SIGNOFF_MODE func
set clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Sort the register data pins by the unit that holds them
# A group is a list of name patterns, matched against the register's full name. The
# partition's units sit below each copy, so the patterns start with the copy's name.
set groups {
  part_mask_fetch    {u_part*/u_mask_fetch.*}
  part_checker       {u_part*/u_checker.*}
  part_accumulator   {u_part*/u_fail_acc.*}
  part_column_map    {u_part*/u_col_map.*}
  part_control       {u_part*/u_ctl.*}
  part_stage_regs    {u_part*/*}
  top_edge_in        {u_edge_in.*}
  top_framer         {u_framer.*}
  top_trigger        {u_trigger.*}
  top_readout        {u_readout.*}
  top_regs           {u_regs.* u_apb_slave.*}
  top_event_log      {u_event_log.*}
  top_other          {*}
}
array set members {}
foreach {name patterns} $groups {
  set members($name) {}
}
foreach pin [all_registers -edge_triggered -data_pins] {
  set full [get_full_name $pin]
  foreach {name patterns} $groups {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $full]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend members($name) $pin
      break
    }
  }
}

# Add the clock gate enables and the outputs
set members(clock_gate_enable) [get_pins -hierarchical -filter "lib_pin_name == ENA" *]
set members(out_trig) [get_ports trig_fail*]
set members(out_readout) [get_ports {rdo_data* rdo_valid rdo_last}]
set members(out_apb) [get_ports {apb_rdata* apb_ready apb_slverr}]

# Report the worst path into each group
proc group_report {name pins} {
  if {[llength $pins] == 0} {
    puts "path_groups: $name none"
    return
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "path_groups: $name [llength $pins] ends, no timed path"
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts [format "path_groups: %-18s %5d ends, worst %7.1f ps from %s to %s" $name [llength $pins] $slack $start $finish]
  report_checks -to $pins -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1
}

foreach name [concat [dict keys $groups] clock_gate_enable out_trig out_readout out_apb] {
  group_report $name $members($name)
}

# Report the inputs' worst paths
foreach {name ports} {in_edge {edge_data* edge_record_start} in_ready rdo_ready in_apb {apb_addr* apb_sel apb_enable apb_write apb_wdata*}} {
  set ends [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "path_groups: $name no timed path"
    continue
  }
  set end [lindex $ends 0]
  puts [format "path_groups: %-18s worst %7.1f ps to %s" $name [get_property $end slack] \
    [get_full_name [get_property $end endpoint]]]
  report_checks -from [get_ports $ports] -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1
}
puts "path_groups: overall worst [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
