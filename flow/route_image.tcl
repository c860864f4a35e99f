set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Signal and clock wiring over the macros; the supply mesh and the fillers would hide it.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The window has no size without a display, so the area and the scale are given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
save_image -resolution [expr {$width / $::env(IMAGE_WIDTH)}] -area [list 0 0 $width $height] $::env(IMAGE_FILE)
exit
