# Delay the clock of one register in partition 2 by 150 ps
$a\
set late_clock_pin [get_pins {u_part2/base_s3\\[0\\]$_DFF_P_/CLK}]\
set late_clock_driver [get_pins -of_objects [get_nets -of_objects $late_clock_pin] -filter "direction == output"]\
set_assigned_delay -net -from $late_clock_driver -to $late_clock_pin 150
