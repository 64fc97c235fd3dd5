# Layout pictures

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Fill the maps in bins of 4 um
# Cells are drawn only where they span a pixel or more, so at 0.3 um a pixel the density map
# shows where they stand, and it keeps the file small.
foreach map {Placement RUDY} {
  gui::set_heatmap $map GridX 4
  gui::set_heatmap $map GridY 4
  gui::set_heatmap $map ShowLegend 1
  gui::set_heatmap $map rebuild
}

# Draw macros and pins over the placement density, then the wiring estimate
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.3 {*}$hidden -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_FILE)
save_image -resolution 0.3 {*}$hidden -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  [file rootname $::env(IMAGE_FILE)]_congestion.png
