read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(DEF)

# Cells are drawn only where they span a few pixels, so the picture is taken
# large and scaled down afterwards.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
