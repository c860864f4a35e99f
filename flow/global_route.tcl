source $::env(FLOW_DIR)/settings.tcl

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $report_dir/global_route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $report_dir/global_route_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns

# SRAM CLOCK ARRIVALS
# Each gate is sized again on the routes, among all the sizes that fit its site, so that its macro's clock
# arrives at the slow corner nearest its budget, ahead of the repairs that depend on it. The routes still read
# the clock later than the extraction, so the budget is raised by that much.
# Gates that share a tap load it together, so each is sized with the others in place, twice over.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [string map {\\ {}} [$macro getName]]
    if {![dict exists $macro_clock_budget $name]} {
      error "global route: no clock budget for $name"
    }
    set budget [expr {[dict get $macro_clock_budget $name] + $macro_clock_routed_offset}]
    set pin [sta::db_to_sta_pin [$macro findITerm $macro_clock_pin]]
    set gate [sta::db_to_sta_inst [[odb::dbNet_getFirstOutput [[$macro findITerm $macro_clock_pin] getNet]] getInst]]
    set best ""
    foreach size $macro_gate_sizes {
      replace_cell $gate $size
      set miss [expr {abs([get_property $pin arrival_max_rise] - $budget)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $size
        set best_miss $miss
      }
    }
    replace_cell $gate $best
    if {$pass == 1} {
      puts [format "GLOBAL ROUTE %s %s, clock at %.1f ps against %.1f ps" $name $best \
        [get_property $pin arrival_max_rise] $budget]
    }
  }
}

# TIMING REPAIR
# The routes price each wire on its own layers, so what placement estimates missed is repaired here.
repair_timing -setup -setup_margin $setup_margin

# The routes push a few nets over the slew limit, some of them in the scan enable's tree. Case analysis hides
# that tree's slew from the timer while sign-off still checks it, so it is lifted for this repair and the
# constraints are read again after it.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $::env(FLOW_SDC)
unset_dont_use $hold_cells
# The SRAM inputs lose more hold slack to routing than registers do, so their clock pins carry the difference
# in margins as extra uncertainty during the repair.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [sta::db_to_sta_pin [$inst findITerm $macro_clock_pin]]
  }
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin - $hold_margin}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
unset_clock_uncertainty -hold $macro_clock_pins

# SCAN ENABLE
# Case analysis kept scan_en out of the port buffers. In shift mode its pin may change at the mean clock
# arrival, and the SE pins beside the pin would see that ahead of their own clock edge. A port buffer and one
# delay cell at the root of its tree delay every SE pin alike, and a buffer after the delay cell drives the
# tree. Hold repair under the shift constraints did the same job with two thousand cells, most of them on
# paths that the functional repair had already met.
set block [ord::get_db_block]
insert_buffer -net $scan_enable_port -buffer_cell $port_buffer -buffer_name ${scan_enable_port}_port \
  -net_name ${scan_enable_port}_port
set scan_port_load [lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0]
set scan_root_net [[[$scan_port_load getInst] findITerm Y] getNet]
insert_buffer -net [$scan_root_net getName] -buffer_cell $scan_enable_delay_cell -buffer_name ${scan_enable_port}_delay \
  -net_name ${scan_enable_port}_delayed
foreach inst [$block getInsts] {
  if {[string match ${scan_enable_port}_delay* [$inst getName]]} {
    set scan_delay $inst
  }
}
insert_buffer -net [[[$scan_delay findITerm Y] getNet] getName] -buffer_cell $scan_enable_root_buffer \
  -buffer_name ${scan_enable_port}_root -net_name ${scan_enable_port}_root
set_dont_use $hold_cells

# Repaired cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $report_dir/global_route_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# OUTPUT
write_guides $build_dir/7_global_route.guide
write_db $build_dir/7_global_route.odb
write_def $build_dir/7_global_route.def
