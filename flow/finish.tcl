source $::env(FLOW_DIR)/settings.tcl

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# HOLD AFTER ROUTING
# The margins of the earlier repairs hold nearly every end, but a few lose more to routing than the margins
# allow. Those are padded here on the routed stage's extraction, and only the nets that change are routed again.
# The routed summary below times the result on a new extraction.
proc worst_hold {} {
  set worst ""
  foreach corner {slow fast} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_route.spef
}
set routed_hold [worst_hold]
puts [format "FINISH worst hold after routing %.1f ps" $routed_hold]
if {$routed_hold < $routed_hold_margin} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
  check_wiring
}

# FILL
# Every gap in the rows gets a filler, since the kit's rules need the wells and implants continuous.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's own checker runs again on the filled layout, as sign-off reads it.
drt::check_drc -output_file $report_dir/final_drc.rpt

# OUTPUT
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/final.v

source $flow_dir/routed_summary.tcl
