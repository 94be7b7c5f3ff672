# Spare cell groups

# Level settings
# The top sets its own before it sources this script. The control units are named by their
# register instances, which keep the RTL's hierarchy through synthesis.
if {![info exists spare_units]} {
  set spare_units {u_ctl.* u_mask_fetch.*}
}
if {![info exists spare_pitch]} {
  set spare_pitch 30.0
}
set spare_share 0.015
set spare_min_cells 150
set spare_half_box 5.0

# Cells of one group
# Normal drive RVT, none of them on the don't-use list. The flop is the plain twin of the
# scan flop, so that neither the scan swap nor the stitch takes it.
set spare_kinds {
  nand2_1 NAND2x1_ASAP7_75t_R
  nand2_2 NAND2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  nor2_2 NOR2x1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  inv_2 INVx1_ASAP7_75t_R
  buf_1 BUFx2_ASAP7_75t_R
  ao21_1 AO21x1_ASAP7_75t_R
  aoi22_1 AOI22x1_ASAP7_75t_R
  xor2_1 XOR2x1_ASAP7_75t_R
  dff_1 DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# Legalize the placement first
# The groups then take the free sites nearest their anchors and displace nothing.
detailed_placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Count the placed cells per tile
# Taps and end caps are left out. A unit cell is a register that matches a control unit.
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round(([$core yMax] - [$core yMin]) / ($spare_pitch * $dbu)))}]
set tile_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set tile_height [expr {double([$core yMax] - [$core yMin]) / $rows}]
set tiles [dict create]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr placed
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  set unit 0
  if {[$master isSequential]} {
    foreach pattern $spare_units {
      if {[string match $pattern [$inst getName]]} {
        set unit 1
      }
    }
  }
  dict lappend tiles [list $column $row] [list $x $y $unit [$inst getGroup]]
}

# Find the placed cell nearest a point
# Anchoring on a cell keeps each group on rows outside the macros and their halos. A group
# anchored on a fenced cell joins that cell's fence, or the legalizer would push it out.
proc spare_anchor {cells x y} {
  set best {}
  set best_distance Inf
  foreach cell $cells {
    lassign $cell cell_x cell_y unit fence
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $cell_x $cell_y $fence]
      set best_distance $distance
    }
  }
  return $best
}

# Put one group in each tile with enough cells, at the cells' centre
set anchors {}
set unit_tiles {}
foreach key [lsort [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  if {[llength $cells] < $spare_min_cells} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set unit_cells {}
  foreach cell $cells {
    lassign $cell x y unit
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$unit} {
      lappend unit_cells $cell
    }
  }
  lappend anchors [spare_anchor $cells [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  if {[llength $unit_cells]} {
    lappend unit_tiles [list [llength $unit_cells] $unit_cells]
  }
}

# Add groups where the control units sit
# The groups that the share leaves over go to the tiles with the most unit registers, one a
# tile in turn, each at the centre of that tile's unit registers.
set group_cells [expr {[llength $spare_kinds] / 2 + 1}]
set target [expr {round($spare_share * $placed / $group_cells)}]
set unit_tiles [lsort -integer -decreasing -index 0 $unit_tiles]
set extra [expr {max(0, $target - [llength $anchors])}]
if {$extra > 0 && [llength $unit_tiles] == 0} {
  error "spares: no register matches the control units $spare_units"
}
for {set index 0} {$index < $extra} {incr index} {
  set cells [lindex $unit_tiles [expr {$index % [llength $unit_tiles]}] 1]
  set round [expr {$index / [llength $unit_tiles]}]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  # Step each later round 4 um north so that groups in one tile do not stack
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells] + $round * round(4.0 * $dbu)}]
  lappend anchors [spare_anchor $cells $x $y]
}

# Create the groups
# Every input, the flop's clock among them, is tied low, and every output is left open.
# The gates and ties are dont_touch, and the flops are not, because a dont_touch flop
# stops the tree builder. The flop's constant clock keeps it off the tree, and it reaches
# no timing path, so the repairs leave it alone.
set tie_master [$db findMaster $spare_tie]
set row_height [[$tie_master getSite] getHeight]
set spare_groups {}
set group 0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y fence
  set name [format "spare_g%02d" $group]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind master_name} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }

  # Lay the group out in two rows at the anchor for the legalizer
  set x [expr {int($anchor_x) - round(1.5 * $dbu)}]
  set y [expr {int($anchor_y)}]
  set start_x $x
  foreach inst $members {
    if {$x - $start_x > round(3.0 * $dbu)} {
      set x $start_x
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [$inst getName]
    }
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
  }
  set_dont_touch ${name}_low
  lappend spare_groups $name $anchor_x $anchor_y $members
  incr group
}
global_connect

# Legalize and lock the groups
detailed_placement
set report [open $out/spares.txt w]
puts $report "# group anchor_x_um anchor_y_um half_box_um"
puts $report "# instance master x_um y_um"
set worst 0.0
foreach {name anchor_x anchor_y members} $spare_groups {
  puts $report [format "group %s %.3f %.3f %.1f" $name [expr {$anchor_x / double($dbu)}] \
    [expr {$anchor_y / double($dbu)}] $spare_half_box]
  foreach inst $members {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    set distance [expr {max(abs($x - $anchor_x), abs($y - $anchor_y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $spare_half_box} {
      error [format "spares: %s legalized %.1f um from its anchor, over %.1f" [$inst getName] $distance $spare_half_box]
    }
    puts $report [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $report
puts [format "spares: %d groups of %d cells and a tie in %d x %d tiles of %.1f um, %d cells, %.2f%% of %d placed" \
  $group [expr {$group_cells - 1}] $columns $rows $spare_pitch [expr {$group * $group_cells}] \
  [expr {100.0 * $group * $group_cells / $placed}] $placed]
puts [format "spares: %d groups at the control units, farthest cell %.1f um from its anchor" $extra $worst]
