source $::env(FLOW_DIR)/settings.tcl

# One corner a session, so that each timing view carries its own corner's delays.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$::env(TOP_NAME)_$corner.spef

# TIMING VIEW
write_timing_model -library_name $::env(TOP_NAME)_$corner $view_dir/$::env(TOP_NAME)_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP_NAME).lef
  write_sdc $view_dir/$::env(TOP_NAME).sdc
}
