source $::env(FLOW_DIR)/settings.tcl

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/7_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# ANTENNAS
# The kit's LEFs carry no antenna rules, so this check finds nothing by construction. It stays so that
# a kit with rules is checked.
check_antennas -report_file $report_dir/antenna.rpt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1
check_wiring

# OUTPUT
# The database is written ahead of extraction, which drops the router's patches. The parasitics go beside it
# for the hold check that follows.
write_db $build_dir/8_route.odb
write_def $build_dir/8_route.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
