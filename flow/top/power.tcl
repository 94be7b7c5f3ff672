# Top-level power grid

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bump array
# Bumps stand on a 50 um array centred on the die, VDD and VSS alternating in a checkerboard.
# Each bump row has an M8 pair and each bump column an M9 pair, one strap of each net, close
# enough together that a bump lands on both and joins its own.
set bump_pitch 50.0
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set first_bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set bump_strap_width 1.6
set bump_strap_spacing 2.0
set pair_offset [expr {$bump_strap_spacing / 2 + $bump_strap_width}]

# Lay the rails and straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps cross the partitions and land on every one of their M6 supply pins. Straps of
# the two nets alternate every 5 um, which also gives each channel a strap of each net.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {5.0 - 0.544}] -pitch 10.0 \
  -offset [expr {2.5 - $core_x}]
add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_pitch -offset [expr {$first_bump_y - $pair_offset - $core_y}]
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
  -pitch $bump_pitch -offset [expr {$first_bump_x - $pair_offset - $core_x}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins
# Cuts between M6 and M7 stand 78 nm apart, because the stock 34 nm breaks the kit's V6
# spacing rule.
define_pdn_grid -name partition -macro -cells mte_part -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Join the log SRAMs' M4 supply pins
define_pdn_grid -name log_ram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 0.54 1.08 0.54} -starts_with POWER
add_pdn_stripe -grid log_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid log_ram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid log_ram -layers {M4 M5}
add_pdn_connect -grid log_ram -layers {M5 M6}
add_pdn_connect -grid log_ram -layers {M6 M7} -cut_pitch 0.078

pdngen

# Report the bumps
# Bump (column, row) takes VDD where column + row is even. Its feed point is the centre of
# its own net's strap of the M9 pair.
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {$first_bump_x + $column * $bump_pitch}]
    set y [expr {$first_bump_y + $row * $bump_pitch}]
    if {($row + $column) % 2 == 0} {
      set net VDD
      set strap_x [expr {$x - $pair_offset + $bump_strap_width / 2}]
    } else {
      set net VSS
      set strap_x [expr {$x + $bump_strap_spacing / 2 + $bump_strap_width / 2}]
    }
    puts [format "power: bump %d %d %s at %.3f %.3f, feed M9 %.3f %.3f" $column $row $net $x $y $strap_x $y]
  }
}
