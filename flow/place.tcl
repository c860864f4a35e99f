source $::env(FLOW_DIR)/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/4_scan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# The floorplan's partial blockage beside the adjacency macro has served global placement. It goes
# now, because the legal placement checks count the fixed taps under it as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN STITCH
source $flow_dir/scan_stitch.tcl
global_connect

# DESIGN REPAIR
# The scan enable is held by case analysis in the functional mode, yet fans out to every flop.
estimate_parasitics -placement
repair_design -case_ports

source $flow_dir/macro_gates.tcl
source $flow_dir/spares.tcl
global_connect

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
report_design_area
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $report_dir/place_$net.rpt
}

# OUTPUT
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
