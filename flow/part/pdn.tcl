# Partition power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell grid
# M1 rails under the rows, M5 straps across them, and M6 straps that are the partition's
# supply pins. The top lands its M7 straps on every M6 crossing. An M1 rail has 70 ohm/um,
# so the M5 straps of each net stand 1.35 um apart: at 5.4 um a clock buffer between two
# of them dropped 16 mV, and the partition may lose 2.5 mV.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs carry their supply on horizontal M4 stripes. M5 straps cross each SRAM at a
# closer pitch and join its stripes to the M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeregfile_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Lay the grids
pdngen

# Keep the row ends beside the SRAMs clear
# A rail can end up to 1.35 um past its last strap where its row stops at an SRAM's
# keep-out, and a clock buffer on such a stub dropped 4 mV. Placement blockages cover the
# stubs, clear of the end caps.
set stub [ord::microns_to_dbu 1.5]
set keep_out [ord::microns_to_dbu $macro_halo]
set end_cap [expr {2 * [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth] + [ord::microns_to_dbu 0.054]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] - $keep_out}]
  set top [expr {[$box yMax] + $keep_out}]
  set left [expr {[$box xMin] - $keep_out}]
  set right [expr {[$box xMax] + $keep_out}]
  odb::dbBlockage_create $block [expr {$left - $stub}] $bottom [expr {$left - $end_cap}] $top
  odb::dbBlockage_create $block [expr {$right + $end_cap}] $bottom [expr {$right + $stub}] $top
}
