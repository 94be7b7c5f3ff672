# Pin placement

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Put M5 pins on M5 tracks
proc m5_track {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

# Clock and reset at the south centre
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [m5_track $centre] 0] -force_to_die_boundary
place_pin -pin_name rst -layer M5 -location [list [m5_track [expr {$centre + 0.96}]] 0] -force_to_die_boundary

# Scan pins under their chains
# Chains are stitched in eight strips of equal flop count, west to east, and each strip
# starts and ends at its own pair of pins.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / $chains}]
  if {abs($x - $centre) < 2.0} {
    set x [expr {$x + 3.0}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [m5_track [expr {$x - 0.48}]] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [m5_track [expr {$x + 0.48}]] 0] -force_to_die_boundary
}

# Edges on the west side, southern half
set edge_ports [get_ports edge_*]
set_io_pin_constraint -pin_names $edge_ports -region [format "left:0-%.3f" [expr {$die_height / 2}]]

# Spine interface on the south side
set spine_ports [get_ports {ctl_* cfg_* fail_* rdo_* scan_en}]
set_io_pin_constraint -pin_names $spine_ports -region bottom:*

# Place the rest for short wires
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
