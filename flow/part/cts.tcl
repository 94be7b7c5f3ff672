# Partition clock tree

source [file join [file dirname [info script]] corners.tcl]
set out $::env(BUILD_DIR)

read_db $out/repair.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6

# Price clock wires as M5
# The platform's clock estimate of 51 ohm/um is nearly three times what M5, where the
# trunks go, has.
set_wire_rc -clock -layer M5

# Build the tree behind the root gate
# Skew is bound at 60 ps, which leaves 20 ps of the partition's 80 for routing. The SRAM
# clock pins stay on the tree, each on a buffer of its own. Taken off and hung on
# the register tree after it was built, they were clocked 20 to 60 ps later than here,
# which tripled the hold repair on their inputs.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 60

# Read the constraints again behind the tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Buffer the inputs that reach logic directly
# Sign-off wants a buffer of its own at every switching port, and repair leaves bare the
# inputs that drive a few gates.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name input_buffer -net_name input_net
      incr buffered
      break
    }
  }
}
puts "cts: $buffered inputs buffered"

# Repair setup and hold at both corners
# A hold margin of 10 ps covers the fast corner's small gap to extracted wires and the
# few picoseconds by which hold inside the partition reads worse in flat timing.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

# Join new cells to the supplies
global_connect

# Report the tree and timing at both corners
estimate_parasitics -placement
report_design_area
file mkdir $out/reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out/reports/cts_hold.rpt
foreach corner {slow fast} {
  puts [format "cts: %s setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}

# Save the stage
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
