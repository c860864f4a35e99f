# ROUTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $report_dir/route_skew_$corner.rpt
  report_clock_latency -corner $corner > $report_dir/route_latency_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $report_dir/route_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $report_dir/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

# SUMMARY
proc count_markers {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type} [read $report]]
  close $report
  return $count
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
# A spare whose output drives nothing is free and counted apart, with the islands' tie cells. A used spare is
# a cell of the design.
proc is_free_spare {inst} {
  if {![string match $::spare_prefix* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return [string match *_tie [$inst getName]]
    }
  }
  return 1
}

set cells 0
set cell_area 0.0
set spare_cells 0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]] || [$master getName] eq $tap_master} {
    continue
  } elseif {[is_free_spare $inst]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/routed_summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "free_spare_cells $spare_cells"
puts $summary "free_spare_area_um2 [format %.1f $spare_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side check} {max setup min hold} {
    puts $summary "${check}_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]"
    puts $summary "${check}_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]"
  }
}
puts $summary "router_violations [count_markers $report_dir/route_drc.rpt]"
puts $summary "final_drc_violations [count_markers $report_dir/final_drc.rpt]"
close $summary
