# Channel-checking partition constraints

# Select the mode
# Synthesis and layout name no mode. They time clk at the functional period and leave
# scan_en free, so that the layout buffers scan_en and repairs hold on the shift paths.
set mode ""
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 800 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en in each signed-off mode
# Functional mode never shifts, and shift mode never captures functional data.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# Drive inputs from the top's port buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load outputs with 100 um of band wiring and a register
set_load 18 [all_outputs]

# Port budgets
# Every input is launched by a top register and every output is captured by one, so a
# budget is the top's share of the cycle, counted from the mean clock arrival at this
# partition's registers. Each is the most that the routed top gave any of the four
# partitions at SS, rounded up with 30 to 70 ps to spare, and the partition has the rest.
# The early budgets hold at FF with at least 10 ps to spare. The edge and band budgets were
# cut for the 0.800 ns clock from what the trial's routed top gave (run trial-03-period).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Edge stream, west side
# The eastern partitions take their edges from distribution registers in the west channel,
# over about 200 um of band and middle channel, and got them up to 411 ps after the mean.
# The western partitions sit across a channel of 10 um from those registers.
set edge_inputs [get_ports {edge_*}]
set_input_delay {*}$outside -max 460 $edge_inputs
set_input_delay {*}$outside -min -5 $edge_inputs

# Scan enable
# Both signed-off modes hold it constant, so the top never times it. Layout leaves it free
# and meets the root gate's test enable with it, at the reset's budget.
set test_inputs [get_ports scan_en]
set_input_delay {*}$outside -max 240 $test_inputs
set_input_delay {*}$outside -min -5 $test_inputs

# Reset, south side
# The partition's reset comes from a register of the top's reset stage and arrived up to
# 198 ps after the mean.
set reset_inputs [get_ports rst]
set_input_delay {*}$outside -max 240 $reset_inputs
set_input_delay {*}$outside -min -5 $reset_inputs

# Spine band inputs, south side
# Framer control, configuration and readout requests fan out from the spine to all four
# partitions and arrived up to 424 ps after the mean.
set band_inputs [get_ports {ctl_active ctl_first ctl_last ctl_base* ctl_step* ctl_chan_en* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_clear rdo_valid rdo_col* rdo_clear}]
set_input_delay {*}$outside -max 470 $band_inputs
set_input_delay {*}$outside -min -5 $band_inputs

# Root clock gate enable
# Its register sits beside the partition's clock pin, and the enable arrived up to 295 ps
# after the mean, and at FF down to 10 ps before it. It meets the root gate at the pin, a
# whole insertion delay before the registers' clock, so an early enable costs no hold.
set gate_inputs [get_ports ctl_gate_en]
set_input_delay {*}$outside -max 340 $gate_inputs
set_input_delay {*}$outside -min -20 $gate_inputs

# Spine band outputs, south side
# Fail flags and configuration and readout returns are captured by band registers, which
# took up to 316 ps of the cycle after the pin, and 381 ps once the top's register groups
# were gated. For hold, an output must not change within
# 38 ps of the edge (a capture register clocked 30 ps late that holds for 8 ps).
set band_outputs [get_ports {fail_flags* cfg_rvalid cfg_rdata* cfg_busy rdo_rvalid rdo_rdata*}]
set_output_delay {*}$outside -max 420 $band_outputs
set_output_delay {*}$outside -min -40 $band_outputs

# Scan chain ports
# The chains carry data only in shift, where the tester takes four tenths of the cycle at
# the top's scan ports, and the routed top delivered the chains up to 4,430 ps after the
# mean in and took up to 4,457 ps out. Synthesis and layout keep the edge input and band
# output budgets, so that the chain ends stay near their pins.
if {$mode eq "shift"} {
  set scan_input_budget 4480
  set scan_output_budget 4510
} else {
  set scan_input_budget 460
  set scan_output_budget 420
}
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max $scan_input_budget $scan_inputs
set_input_delay {*}$outside -min -5 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_output_budget $scan_outputs
set_output_delay {*}$outside -min -40 $scan_outputs

# Time the scan ports for setup in shift alone
# With scan_en held low, every scan flop takes its functional input, and the equivalence
# proofs with scan_en = 0 show that no register or output depends on scan_in. scan_out
# feeds only the next chain's scan input or the top's scan_out, which is read only in
# shift. Hold stays timed in func.
if {$mode eq "func"} {
  # No flop takes scan_in while scan_en is low
  set_false_path -setup -from $scan_inputs
  # Nothing reads scan_out while scan_en is low
  set_false_path -setup -to $scan_outputs
}
