source $::env(FLOW_DIR)/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/5_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACED TIMING
# Slow corner, ideal clocks; the constraints carry the uncertainty and the OCV derates.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt
check_setup -verbose > $report_dir/placed_check_setup.rpt
set placed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set placed_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set placed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# GLOBAL ROUTE
# A judgement of routability: the routes are not kept.
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/groute_setup.rpt
set routed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# SUMMARY
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_dir/placed_summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "spare_cells $spare_cells"
puts $summary "spare_area_um2 [format %.1f $spare_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]"
puts $summary "placed_wns_ps [format %.1f $placed_wns]"
puts $summary "placed_tns_ps [format %.1f $placed_tns]"
puts $summary "placed_hold_ideal_ps [format %.1f $placed_hold]"
puts $summary "groute_wns_ps [format %.1f $routed_wns]"
puts $summary "groute_tns_ps [format %.1f $routed_tns]"
close $summary

# The flow stops on an endpoint that the constraints leave untimed.
set setup_report [open $report_dir/placed_check_setup.rpt]
set unconstrained [regexp -inline {There are (\d+) unconstrained endpoints} [read $setup_report]]
close $setup_report
if {[llength $unconstrained] > 0} {
  error "report: [lindex $unconstrained 1] unconstrained endpoints, listed in placed_check_setup.rpt"
}
