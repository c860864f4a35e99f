set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# UNITS BY COLOUR
# Flattened logic cells have no unit in their names, so the registers of each unit are coloured.
set groups {
  0 {^u_ingress|^u_header_parser}
  1 {^u_beat_pipeline}
  2 {^u_lookup|^u_liveness}
  3 {^u_protection|^u_adjacency|^u_repair}
  4 {^u_rewrite_control|^u_byte_realigner}
  5 {^u_egress}
  6 {^u_ring_node|^u_table_access|^u_counters}
  7 {^scan_out_inverter}
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      gui::highlight_inst [$inst getName] $group
      break
    }
  }
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# The window has no size without a display, so the area is given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -resolution 0.2 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(IMAGE_FILE)
exit
