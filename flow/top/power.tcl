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
# M8 and M9 form a mesh of strap pairs, one strap of each net, every 5 um. A pair stands
# centred under each bump row (M8) and each bump column (M9), so that a bump lands on both
# nets' straps and joins its own.
set bump_pitch 50.0
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set first_bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Size the mesh
# M8 and M9 have 0.4 ohm a square, so the straps are wide and close. With straps of 1.6 um
# under the bump rows and columns alone, the current to the rows between bumps of a net ran
# 50 um along one M9 strap and dropped 27% of the supply. Straps of 1.5 um keep to the
# 1 um spacing that the kit sets for wide wires on these layers.
set mesh_pitch 5.0
set mesh_width 1.5
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set pair_offset [expr {$mesh_spacing / 2 + $mesh_width}]
set mesh_x_offset [expr {fmod($first_bump_x - $pair_offset - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($first_bump_y - $pair_offset - $core_y + 10 * $mesh_pitch, $mesh_pitch)}]

# Lay the rails and straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps cross the partitions and land on every one of their M6 supply pins. Straps of
# the two nets alternate every 5 um, which also gives each channel a strap of each net.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {5.0 - 0.544}] -pitch 10.0 \
  -offset [expr {2.5 - $core_x}]

# One more strap of each net in the west channel
# The channel's rails end at the partitions' halo, 8.8 um from the die's edge, and each net
# had one M7 strap there: VSS at 7.5 um, with its rails running 7 um west to a dead end, and
# VDD at 2.5 um, with its rails running 6 um east to one. The channel holds the edge input
# logic, the die's densest column, and the workloads' drop analysis found 17.7 mV on VSS at
# the north-west corner and then, with the VSS strap below, 14.6 mV on VDD at the south-west
# corner (run top-09-full-load). A VSS strap 1 um and a VDD strap 6 um from the die's edge
# leave no rail more than 2.3 um beyond a strap of its net.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.0 -offset [expr {1.0 - $core_x}] \
  -nets VSS -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.0 -offset [expr {6.0 - $core_x}] \
  -nets VDD -number_of_straps 1

add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_x_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078

# Stacks from the M2 rails to M7 also take cuts 78 nm apart, because the stock 34 nm
# breaks the kit's V6 spacing rule.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# Cuts between M8 and M9 stand 0.3 um apart, which keeps the count of cuts in the mesh's
# crossings down and still gives each crossing about a hundred.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.3

# Join the partitions' M6 supply pins
# Sign-off feeds a partition's current into each of its M6 supply pins at the partition's
# centre line, and the drop along the pin to the nearest M7 strap of its net came to up to
# 4 mV of the top's 12.6. Over the partitions, M7 straps of each net therefore stand every
# 5 um instead of 10, VDD at 1.25 + 5k um and VSS at 3.75 + 5k um from the die's origin,
# 1.25 um from the core grid's straps, which end at the partitions' north and south edges.
# That puts a strap of each net within 2.02 um of every partition's centre line. A grid with
# its own M7 straps keeps the core grid's off the partition and its halo, so the halo is
# empty at the partition's north and south ends: there the core straps must reach the first
# row, whose rail had no stack to M7 when they stopped 0.54 um short and dropped 15 mV. Each
# column of partitions takes a grid of its own, because a grid's offset counts from its
# partitions' west edge. Cuts between M6 and M7 stand 78 nm apart, because the stock 34 nm
# breaks the kit's V6 spacing rule.
set partition_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mte_part"} {
    dict lappend partition_columns [[$inst getBBox] xMin] [$inst getName]
  }
}
set column 0
dict for {left instances} $partition_columns {
  set left [ord::dbu_to_microns $left]
  set first_strap [expr {fmod(1.25 - $left + 1000.0, 5.0)}]
  define_pdn_grid -name partition_$column -macro -instances $instances -voltage_domains CORE \
    -halo {1.08 0 1.08 0} -starts_with POWER
  add_pdn_stripe -grid partition_$column -layer M7 -width 0.544 -spacing [expr {2.5 - 0.544}] \
    -pitch 5.0 -offset $first_strap
  add_pdn_connect -grid partition_$column -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$column -layers {M7 M8} -cut_pitch 0.078
  puts [format "power: M7 straps over %s from x = %.3f um" $instances [expr {$left + $first_strap}]]
  incr column
}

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
# Bump (column, row) takes VDD where column + row is even. It feeds each M9 strap of its own
# net that lies under its 16 um pad, at points 1.6 um apart along the strap.
set bump_pad 16.0
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {$first_bump_x + $column * $bump_pitch}]
    set y [expr {$first_bump_y + $row * $bump_pitch}]
    if {($row + $column) % 2 == 0} {
      set net VDD
      set strap_x [expr {$x - $pair_offset + $mesh_width / 2}]
    } else {
      set net VSS
      set strap_x [expr {$x + $mesh_spacing / 2 + $mesh_width / 2}]
    }
    puts [format "power: bump %d %d %s at %.3f %.3f" $column $row $net $x $y]
    set left [expr {$x - $bump_pad / 2 + $mesh_width / 2}]
    set right [expr {$x + $bump_pad / 2 - $mesh_width / 2}]
    set strap_x [expr {$strap_x - floor(($strap_x - $left) / $mesh_pitch) * $mesh_pitch}]
    for {} {$strap_x <= $right + 1e-6} {set strap_x [expr {$strap_x + $mesh_pitch}]} {
      for {set feed_y [expr {$y - $bump_pad / 2 + 0.8}]} {$feed_y <= $y + $bump_pad / 2 - 0.8 + 1e-6} {set feed_y [expr {$feed_y + 1.6}]} {
        puts [format "power: feed %s M9 %.3f %.3f" $net $strap_x $feed_y]
      }
    }
  }
}
