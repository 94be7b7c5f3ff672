# Slow the root clock gate of partition 2 to 150 ps
$a\
set_annotated_delay -cell -from [get_pins u_part2/u_ctl.u_root_gate.u_icg/CLK] -to [get_pins u_part2/u_ctl.u_root_gate.u_icg/GCLK] 150
