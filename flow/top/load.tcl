# Top-level libraries

set platform $::env(PLATFORM_DIR)

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(PART_LEF)

# Read the slow corner
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
