# Top-level constraints

# Select the mode
# Synthesis and layout name no mode. They time both clocks at the functional periods and
# leave scan_en free, so that the layout buffers scan_en and repairs hold on the shift paths.
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 800
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Hold scan_en in each signed-off mode
if {$mode eq "func"} {
  # Functional mode never shifts.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode never captures functional data.
  set_case_analysis 1 [get_ports scan_en]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The log SRAMs have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Edge stream, west side
set_input_delay {*}$clk_outside -max 355 [get_ports {edge_data* edge_record_start}]
set_input_delay {*}$clk_outside -min 0 [get_ports {edge_data* edge_record_start}]

# Trigger, north side
set_output_delay {*}$clk_outside -max 400 [get_ports trig_fail*]
set_output_delay {*}$clk_outside -min 0 [get_ports trig_fail*]

# Raster readout, east side
set_input_delay {*}$clk_outside -max 445 [get_ports rdo_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rdo_ready]
set_output_delay {*}$clk_outside -max 445 [get_ports {rdo_data* rdo_valid rdo_last}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rdo_data* rdo_valid rdo_last}]

# APB, north side
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan, south side
# Chain 7 belongs to pclk and every other chain to clk. The tester gives each shift port 40%
# of the cycle. In the other modes the scan ports carry no data and keep a nominal 10%,
# which binds hold alone in func, and scan_en, which only the layout times there, gets no
# outside delay.
if {$mode eq "shift"} {
  set scan_share 0.4
  set scan_enable_share 0.4
} else {
  set scan_share 0.1
  set scan_enable_share 0.0
}
set_input_delay {*}$clk_outside -max [expr {$scan_enable_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set pclk_scan_inputs [get_ports {scan_in[9]}]
set pclk_scan_outputs [get_ports {scan_out[9]}]
set clk_scan_inputs {}
set clk_scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {$name in {scan_in[9] scan_out[9]}} {
    continue
  }
  if {[string match scan_in* $name]} {
    lappend clk_scan_inputs $port
  } else {
    lappend clk_scan_outputs $port
  }
}
set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max [expr {$scan_share * $pclk_period}] $pclk_scan_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max [expr {$scan_share * $pclk_period}] $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_outputs

# Time the scan ports for setup in shift alone
# With scan_en held low, every scan flop takes its functional input, and the equivalence
# proofs with scan_en = 0 show that no register or output depends on scan_in. The tester
# reads scan_out only in shift. Hold stays timed in func.
if {$mode eq "func"} {
  # No flop takes scan_in while scan_en is low
  set_false_path -setup -from [get_ports scan_in*]
  # Nothing reads scan_out while scan_en is low
  set_false_path -setup -to [get_ports scan_out*]
}

# Asynchronous resets
# Each reset is asserted at its pin without a clock and released through a two-flop
# synchronizer.

# Bound the wire from each reset pin to its synchronizer to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period

# Skip hold on the reset pins, whose release is retimed by the synchronizers.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# Request, acknowledge and the clk reset state pass two-flop synchronizers, and address,
# write data and read data are held until the synchronized handshake samples them.

# Bound request, address and write data to one clk period, so they settle before the
# synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period

# Bound acknowledge, read data and the reset state to one clk period, well inside the two
# pclk cycles of the acknowledge synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period

# Skip hold into clk, because every signal that crosses is synchronized or held stable
# until its qualifier is seen.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Skip hold into pclk for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
