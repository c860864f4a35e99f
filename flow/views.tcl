source $::env(FLOW_DIR)/settings.tcl

# One corner a session, so that each timing view carries its own corner's delays.
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
set mode func
if {[info exists ::env(MOLOKAI_MODE)]} {
  set mode $::env(MOLOKAI_MODE)
}

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# A mode other than the functional one gives its constraints alone.
if {$mode ne "func"} {
  write_sdc $view_dir/$::env(TOP_NAME)_$mode.sdc
} else {
  # PARASITICS
  # The timing view is written on the extracted wires, with the constraints read again on them so that the
  # port budgets' reference register is this corner's.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$::env(TOP_NAME)_$corner.spef
  read_spef $view_dir/$::env(TOP_NAME)_$corner.spef
  read_sdc $::env(FLOW_SDC)

  # TIMING VIEW
  write_timing_model -library_name $::env(TOP_NAME)_$corner $view_dir/$::env(TOP_NAME)_$corner.lib

  # ABSTRACT AND CONSTRAINTS
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP_NAME).lef
    write_sdc $view_dir/$::env(TOP_NAME)_func.sdc
    file copy -force $build_dir/final.v $view_dir/$::env(TOP_NAME).v
  }
}
