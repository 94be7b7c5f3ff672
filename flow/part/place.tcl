# Partition global placement

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [info script]]
set out $::env(BUILD_DIR)

read_db $out/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]

# Place the cells
global_placement -timing_driven -density 0.65

# Stitch the chains by place, then settle their wires
source [file join $flow_dir scan_stitch.tcl]
global_placement -incremental -timing_driven -density 0.65

# Add the spare groups, legalized and locked
source [file join $flow_dir spares.tcl]

# Legalize
detailed_placement
check_placement

# Join new cells to the supplies
global_connect

# Report the placement
estimate_parasitics -placement
report_design_area
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# Save the stage
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
