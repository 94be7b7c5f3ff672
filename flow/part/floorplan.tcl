# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set out $::env(BUILD_DIR)

# Read the technology, cells and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Swap flops for scan flops
# The swap comes first, so that the outline is sized for the scan flops that the
# floorplan holds.
source [file join $flow_dir scan_swap.tcl]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep rows 1 um clear of every macro edge for pin access
set macro_halo 1.0

# Size the core
# The core keeps the size that the first synthesized netlist gave for a 3:2 core at 53% with
# the taps, and is fixed with the RTL, so that the top's floorplan, grid and bump sites
# hold. The margin of 2.16 um is 40 sites, 8 rows and 45 M4 tracks, so that rows, tracks
# and the macros' pins line up.
set site_width 0.054
set row_height 0.27
set core_width 119.178
set core_height 79.380
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Place the macros, then taps and end caps round them
source [file join $flow_dir macros.tcl]
tapcell -distance 25.0 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Count the taps
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
set taps 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    incr taps
  }
}
set tap_area [expr {$taps * double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %d taps" \
  $core_width $core_height $die_width $die_height $taps]
puts [format "floorplan: utilization %.1f%% (cells %.1f um2, macros %.1f um2, taps %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}] \
  $cell_area $macro_area $tap_area]

# Place pins on the tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source [file join $flow_dir pins.tcl]

# Build the power grid
source [file join $flow_dir pdn.tcl]

# Save the stage
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
