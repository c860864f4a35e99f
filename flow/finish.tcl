source $::env(FLOW_DIR)/settings.tcl

# FAST CORNER
# Hold binds at the fast corner. Sign-off times each corner alone, and the port budgets' reference register is
# the one nearest the mean clock arrival of the corners loaded, so this stage loads the fast corner alone to
# see the port paths as sign-off does. The summary after it times both corners.
define_corners fast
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
# The earlier repairs leave a few ends below the hold that the block keeps after routing, because they lose
# more to routing than their margins allow. Those are padded here on the routed stage's extraction, and only
# the nets that change are routed again.
read_spef -corner fast $build_dir/8_route.spef

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they
# are read, so they are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(FLOW_SDC)
set routed_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "FINISH worst hold after routing %.1f ps" $routed_hold]
if {$routed_hold < $routed_hold_margin} {
  global_route -start_incremental
  # Only the fast corner is loaded, so the slow corner's slew limits are out of sight. The cells in place are
  # held, since a repair that turned a long wire's buffer into a delay cell broke the slew limit at SS, and
  # the hold cells go in beside the ends, on short wires.
  set_dont_touch [get_cells *]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
  set_dont_use $hold_cells
  unset_dont_touch [get_cells *]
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
