# Top-level floorplan

source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(TOP_NETLIST)
link_design mte_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set row_height 0.27

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# Size the die from the partition outline
# Four partitions stand in two rows around the spine band, with channels of at most 10 um
# between them and along the die edges. The band is as tall as a log SRAM plus room for its
# pins and rails.
lassign [master_size mte_part] part_width part_height
lassign [master_size fakeram_256x64] ram_width ram_height
set channel 9.99
set band_height [expr {ceil(max(48.0, $ram_height + 6.0) / $row_height) * $row_height}]
set margin [expr {2 * $row_height}]

proc make_rows {width height} {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $::margin $::margin [expr {$width - $::margin}] [expr {$height - $::margin}]]
  source $::platform/openRoad/make_tracks.tcl
}

# Start from the planned die, with room to spare while the partitions find their tracks
make_rows [expr {2 * $part_width + 3 * $channel + 1}] [expr {2 * $part_height + $band_height + 2 * $channel + 1}]

# Place the partitions
# Partition p checks channels 4p to 4p+3. The south row is mirrored about x, so that every
# partition turns its south side to the band and its west side to the west. place_macro puts
# a block on the next track up, so a block that must not pass a point is stepped back until
# it stays at or below it.
proc place_block {name x y orientation {bound none}} {
  set inst [$::block findInst $name]
  set try_x $x
  set try_y $y
  while 1 {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $try_x $try_y] -orientation $orientation
    set box [$inst getBBox]
    set placed_x [ord::dbu_to_microns [$box xMin]]
    set placed_y [ord::dbu_to_microns [$box yMin]]
    set over_x [expr {$bound in {x xy} && $placed_x > $x + 1e-6}]
    set over_y [expr {$bound in {y xy} && $placed_y > $y + 1e-6}]
    if {!$over_x && !$over_y} {
      break
    }
    if {$over_x} {
      set try_x [expr {$try_x - 0.006}]
    }
    if {$over_y} {
      set try_y [expr {$try_y - 0.006}]
    }
  }
  $inst setPlacementStatus FIRM
  list $placed_x $placed_y
}

lassign [instances_of mte_part] north_west north_east south_west south_east
lassign [place_block $south_west $channel $channel MX xy] west_x south_y
set east_target [expr {$west_x + $part_width + $channel}]
lassign [place_block $south_east $east_target $south_y MX x] east_x
set band_y [expr {$south_y + $part_height}]
lassign [place_block $north_west $west_x [expr {$band_y + $band_height}] R0 x] -> north_y
place_block $north_east $east_x $north_y R0 x
set band_height [expr {$north_y - $band_y}]

# Fit the die to the partitions
set die_width [expr {$east_x + $part_width + $channel}]
set die_height [expr {$north_y + $part_height + $channel}]
make_rows $die_width $die_height
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, band %.3f um" \
  $die_width $die_height $part_width $part_height $band_height]
foreach name [instances_of mte_part] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Place the log SRAMs
# The two banks stand side by side with their pins facing each other, so that the log's
# write and read registers sit in the gap between them. The gap is centred under the
# eastern partitions' clock pins, which keeps the band clear below every partition's clock
# and spine pins, and keeps the band west of the middle channel clear for the eastern
# partitions' edge bits, which run along it and turn into the channel.
set ram_gap 24.0
set ram_y [expr {$band_y + ($band_height - $ram_height) / 2}]
set middle_x [expr {($west_x + $part_width + $east_x) / 2}]
set clock_box [[[$block findInst $north_east] findITerm clk] getBBox]
set gap_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set ram_x [expr {$gap_x - $ram_gap / 2 - $ram_width}]
set ram_places [list \
  [list $ram_x $ram_y MY] \
  [list [expr {$gap_x + $ram_gap / 2}] $ram_y R0]]
foreach name [instances_of fakeram_256x64] place $ram_places {
  lassign [place_block $name {*}$place] x y
  puts [format "floorplan: %s %s at %.3f %.3f" $name [lindex $place 2] $x $y]
}

# Report the channels as placed
set part_boxes {}
foreach name [instances_of mte_part] {
  set box [[$block findInst $name] getBBox]
  lappend part_boxes [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
}
lassign [lindex $part_boxes 0] nw_left nw_bottom nw_right nw_top
lassign [lindex $part_boxes 1] ne_left ne_bottom ne_right ne_top
lassign [lindex $part_boxes 2] sw_left sw_bottom sw_right sw_top
puts [format "floorplan: channels west %.3f middle %.3f east %.3f south %.3f north %.3f, band %.3f um" \
  $nw_left [expr {$ne_left - $nw_right}] [expr {$die_width - $ne_right}] $sw_bottom \
  [expr {$die_height - $nw_top}] [expr {$nw_bottom - $sw_top}]]

# Place the pins
# Each partition takes its edges on the southern half of its west side, which faces the band
# in both rows. The western partitions' edge pins sit across the west channel from the
# matching die pins. The eastern partitions' edges enter beside the band and run along its
# west end to the middle channel.
proc bus_bits {pattern first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$pattern\[$bit\]"
  }
  return $names
}

proc edge_pin_span {inst_name} {
  set inst [$::block findInst $inst_name]
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match edge_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
  }
  list $low $high
}

set band_middle [expr {$band_y + $band_height / 2}]
lassign [edge_pin_span $north_west] low high
set_io_pin_constraint -region "left:$low-$high" -group -order -pin_names [bus_bits edge_data 0 128]
lassign [edge_pin_span $south_west] low high
set_io_pin_constraint -region "left:$low-$high" -group -order -pin_names [bus_bits edge_data 256 128]
set_io_pin_constraint -region "left:[expr {$band_middle + 1}]-[expr {$band_y + $band_height - 1}]" \
  -group -order -pin_names [bus_bits edge_data 128 128]
set_io_pin_constraint -region "left:[expr {$band_y + 1}]-[expr {$band_middle - 1}]" \
  -group -order -pin_names [bus_bits edge_data 384 128]
set_io_pin_constraint -region "left:[expr {$band_middle - 0.5}]-[expr {$band_middle + 0.5}]" \
  -pin_names edge_record_start

# Readout on the east side of the band
set readout_pins [concat [bus_bits rdo_data 0 64] rdo_valid rdo_last rdo_ready]
set_io_pin_constraint -region "right:[expr {$band_y + 1}]-[expr {$band_y + $band_height - 1}]" \
  -group -order -pin_names $readout_pins

# Trigger flags and APB on the north side, over the middle channel
set apb_in_pins [concat [bus_bits apb_addr 0 12] apb_sel apb_enable apb_write [bus_bits apb_wdata 0 32]]
set apb_out_pins [concat pclk presetn apb_ready apb_slverr [bus_bits apb_rdata 0 32]]
set_io_pin_constraint -region "top:[expr {$middle_x - 4}]-[expr {$middle_x + 4}]" \
  -group -order -pin_names [bus_bits trig_fail 0 16]
set_io_pin_constraint -region "top:[expr {$middle_x - 45}]-[expr {$middle_x - 6}]" \
  -group -order -pin_names $apb_in_pins
set_io_pin_constraint -region "top:[expr {$middle_x + 6}]-[expr {$middle_x + 45}]" \
  -group -order -pin_names $apb_out_pins

# Clock, reset and scan on the south side, where the clock trunk starts up the middle channel
set scan_chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_in*" [$bterm getName]]} {
    incr scan_chains
  }
}
set_io_pin_constraint -region "bottom:[expr {$middle_x - 1}]-[expr {$middle_x + 1}]" -pin_names {clk rst_n}
set_io_pin_constraint -region "bottom:[expr {$middle_x - 40}]-[expr {$middle_x - 3}]" \
  -group -order -pin_names [concat scan_en [bus_bits scan_in 0 $scan_chains]]
set_io_pin_constraint -region "bottom:[expr {$middle_x + 3}]-[expr {$middle_x + 40}]" \
  -group -order -pin_names [bus_bits scan_out 0 $scan_chains]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Cut the rows and insert taps
# Rows keep 1 um from the partitions' and SRAMs' pins at their sides and two rows from their
# ends.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

# Build the power grid
source [file join [file dirname [info script]] power.tcl]

# Swap the flops for scan flops
source [file join [file dirname [info script]] .. part scan_swap.tcl]

# Save the floorplan
set results $::env(TOP_RESULTS)
file mkdir $results
write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: wrote $results/floorplan.odb and $results/floorplan.def"
