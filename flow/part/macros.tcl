# Macro placement

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Snap x to the site grid and y to the M4 track grid, which carries the macros' pins
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# Find the banks by their masters, free to move
set accumulator_banks {}
set mask_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend accumulator_banks [$inst getName] }
    fakeram7_128x64 { lappend mask_banks [$inst getName] }
    default { continue }
  }
  $inst setPlacementStatus UNPLACED
}
set accumulator_banks [lsort -dictionary $accumulator_banks]
set mask_banks [lsort -dictionary $mask_banks]
if {[llength $accumulator_banks] != 8 || [llength $mask_banks] != 2} {
  error "macros: expected 8 accumulator and 2 mask banks, found [llength $accumulator_banks] and [llength $mask_banks]"
}

# Accumulator banks along the north edge
# Banks 2k and 2k+1 form a pair around their own read-increment-write logic. The west bank
# of a pair is mirrored about y so that both rows of pins face the gap between them. Pairs
# stand back to back, and the gaps inside the pairs share the rest of the width.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_gap [expr {($core_right - $core_left - 8 * $bank_width) / 4}]
set bank_y [snap [expr {$core_top - $bank_height}] 0.048]
set east_right $core_left
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_left [expr {$core_left + $pair * (2 * $bank_width + $pair_gap)}]
  set west_x [snap $pair_left $site_width]

  # Keep a site between pairs that stand back to back
  # Snapped down alone, a west bank came 10 nm from its neighbour, which breaks the spacing
  # of their M1 to M3 obstructions.
  if {$pair > 0 && $west_x < $east_right + $site_width} {
    set west_x [expr {$site_width * ceil(($east_right + $site_width) / $site_width - 1e-6)}]
  }
  set east_x [snap [expr {$pair_left + $bank_width + $pair_gap}] $site_width]
  place_macro -macro_name [lindex $accumulator_banks [expr {2 * $pair}]] \
    -location [list $west_x $bank_y] -orientation MY -exact
  place_macro -macro_name [lindex $accumulator_banks [expr {2 * $pair + 1}]] \
    -location [list $east_x $bank_y] -orientation R0 -exact
  set east_right [expr {$east_x + $bank_width}]
}
puts [format "macros: accumulator pair gap %.2f um" $pair_gap]

# Mask banks in the west half, facing east
# Both banks are mirrored about y so that their pins face the checkers. They stand one
# above the other, as near the middle of the height below the accumulator row as it
# allows, with the column mapper's strip between them and the edge pins on the west.
set mask_master [[ord::get_db] findMaster fakeram7_128x64]
set mask_height [expr {double([$mask_master getHeight]) / $dbu}]
set mapper_strip [expr {0.2 * ($core_right - $core_left)}]
set mask_x [expr {$core_left + [snap $mapper_strip $site_width]}]
set free_middle [expr {($core_bottom + $bank_y - $macro_halo) / 2}]
set mask_y [snap [expr {max($free_middle - $mask_height, $core_bottom + 0.048)}] 0.048]
place_macro -macro_name [lindex $mask_banks 0] \
  -location [list $mask_x $mask_y] -orientation MY -exact
# Leave five M4 tracks between the mask banks
# Stacked edge to edge, the lowest pin of the upper bank had no way in clear of the lower
# bank's obstruction.
set mask_gap 0.24
place_macro -macro_name [lindex $mask_banks 1] \
  -location [list $mask_x [expr {$mask_y + $mask_height + $mask_gap}]] -orientation MY -exact

# Fix every macro
foreach name [concat $accumulator_banks $mask_banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-4s %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
