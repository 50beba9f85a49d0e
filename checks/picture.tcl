# Writes a PNG of a placed or routed level from its DEF.
set level $::env(LEVEL)
set def $::env(DEF)
set png $::env(PNG)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "ibuf_top"} {
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(PORT_LEF)
}
read_def $def
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.5 $png
