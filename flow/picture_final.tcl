# Routed layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Draw the macros, cells and clock wires
# With every signal wire drawn the picture is a solid sheet of M5 and M7, so only the
# clock nets are shown over the placement.
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_FILE)
