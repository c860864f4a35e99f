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
