# ============================================================================
# picture.tcl : PNG of a saved stage from its DEF
# ============================================================================

set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(FLOW_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Single cells and signal wires turn into noise at this scale and make the
# file large, so the picture shows the placement density in 2 um bins with
# the macros, the pins and, once routed, the clock wires.
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
save_image -width $::env(FLOW_PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_PICTURE_PNG)
