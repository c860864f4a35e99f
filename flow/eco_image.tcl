set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# ADDED CELLS
# The cells that the ECO added are drawn over the layout, with the frozen recheck register that drives the
# punt flag in a colour of its own. Wires and fill would hide them.
set block [ord::get_db_block]
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] "\n"] {
  if {[lindex $line 0] eq "added"} {
    foreach name [lrange $line 1 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco image: no cell $name in the layout"
      }
      gui::highlight_inst $name 0
    }
  }
}
close $changes
gui::highlight_inst {u_lookup.s9_egress_down$_DFF_P_} 2

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -resolution 0.25 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(IMAGE_FILE)

# The east half of the packet band, where the new registers sit, at a finer scale.
save_image -resolution 0.1 -area {130 95 214.326 171.45} [file rootname $::env(IMAGE_FILE)]_east.png
exit
