# Partition timing model

# Load one corner alone
# With several corners in one session, every view would get the slow clock-to-output.
foreach lib $::env(PART_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_ODB)
read_sdc $::env(PART_MODEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the model
set corner $::env(PART_CORNER)
set model $::env(PART_VIEWS)/mte_part_$corner.lib
write_timing_model -library_name mte_part_$corner -cell_name mte_part $model
puts "timing model: wrote $model"
