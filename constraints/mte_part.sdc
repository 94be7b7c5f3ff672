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
  create_clock -name clk -period 888.9 [get_ports clk]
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
# partition's registers. Figures at SS with LVT cells, before the 5% derate:
#   register clock to output 55 ps (FF corner 29 ps), setup 23 ps, hold 8 ps
#   BUFx4 repeater with 100 um of M4 or M5 wiring 77 ps
#   30 ps between a top register's clock and this mean, the window that sign-off allows
#   registers on port paths
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Edge stream, west side
# The eastern partitions take their edges from distribution registers in the west
# channel, over about 200 um of band and middle channel:
#   (55 + 2 x 77) x 1.05 + 30 = 250 ps
# The western partitions sit across a channel of 10 um from those registers, which gives
# the least delay: 29 x 0.95 - 30 = -3 ps, taken as -5 ps.
set edge_inputs [get_ports {edge_*}]
set_input_delay {*}$outside -max 250 $edge_inputs
set_input_delay {*}$outside -min -5 $edge_inputs

# Spine band inputs, south side
# Framer control, configuration, readout requests, reset and scan come from band
# registers within 100 um of their pins:
#   (55 + 77) x 1.05 + 30 = 170 ps
set band_inputs [get_ports -filter "direction == input" {rst ctl_* cfg_* rdo_* scan_*}]
set_input_delay {*}$outside -max 170 $band_inputs
set_input_delay {*}$outside -min -5 $band_inputs

# Spine band outputs, south side
# Fail flags, configuration and readout returns and scan outputs are captured by band
# registers within 100 um of their pins:
#   (77 + 23) x 1.05 + 30 = 135 ps
# For hold, the capture register may be clocked 30 ps late and holds for 8 ps, with no
# wire at least, so an output must not change within 38 ps of the edge: -40 ps.
set band_outputs [all_outputs]
set_output_delay {*}$outside -max 135 $band_outputs
set_output_delay {*}$outside -min -40 $band_outputs
