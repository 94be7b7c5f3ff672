# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# Draw the grid, then the cells without the supply nets
# A display option holds for the rest of the session, so the grid comes first.
if {[info exists ::env(IMAGE_GRID_PNG)]} {
  save_image -resolution 0.25 $::env(IMAGE_GRID_PNG)
}
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
