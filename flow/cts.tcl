source $::env(FLOW_DIR)/settings.tcl

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate is a mix of the lower layers, but the tree is routed on the
# upper ones, so clock nets are priced as M5.
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that its load and drive do not depend on the
# logic behind it. Clock inputs and ports under case analysis are left out.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# SRAM CLOCK GATES
# Each macro's clock gate comes off its clock net while the tree is built, so that the tree balances the
# registers alone. The gate is hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[odb::dbNet_getFirstOutput [[$inst findITerm $macro_clock_pin] getNet]] getInst]
    set pin [$gate findITerm CLK]
    lappend macro_gates [list $gate $inst [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
report_cts -out_file $report_dir/cts.rpt

# HANG THE SRAM GATES
# Each gate stands among the registers nearest its macro and drives the macro's wire, as the macro's own
# clock buffer did before the gates. It is hung on the free tree at the tap, among the nets from the inputs of
# the leaf buffers nearest it up to two levels above, and with the size, among the middle ones, whose macro
# arrival at the slow corner comes nearest the macro's budget. Placement estimates read a macro's clock later
# than the routed extraction, so the budget is raised by that much here. The global route stage sizes each gate
# again on the routes, over the whole range.
proc clock_driver {net} {
  set driver [odb::dbNet_getFirstOutput $net]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# True when only tree buffers lie between the leaf buffer and the clock's root net.
proc on_free_tree {leaf root_net buffers} {
  set inst $leaf
  while {[[$inst getMaster] getName] in $buffers} {
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq $root_net} {
      return 1
    }
    set inst [clock_driver $input_net]
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

# The net that feeds a tree buffer's input, or nothing above the root.
proc tap_above {net buffers} {
  set driver [clock_driver $net]
  if {$driver eq "" || [[$driver getMaster] getName] ni $buffers} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

proc macro_arrival {macro} {
  estimate_parasitics -placement
  return [get_property [sta::db_to_sta_pin [$macro findITerm $::macro_clock_pin]] arrival_max_rise]
}

set tree_buffers [concat $clock_buffers $clock_root_buffer]
set dbu [$block getDefUnits]
set hangs {}
foreach entry $macro_gates {
  lassign $entry gate macro root_net
  set box [$gate getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set source [[lindex [$root_net getBTerms] 0] getName]
  set clock ""
  foreach candidate [all_clocks] {
    if {$source in [lmap port [get_property $candidate sources] {get_full_name $port}]} {
      set clock $candidate
    }
  }

  set leaves {}
  foreach clock_pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set sink [sta::sta_to_db_pin $clock_pin]
    if {[[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    set leaf [clock_driver [$sink getNet]]
    if {$leaf eq "" || [[$leaf getMaster] getName] ni $clock_buffers || [dict exists $leaves $leaf]} {
      continue
    }
    if {[on_free_tree $leaf $root_net $tree_buffers]} {
      lassign [$leaf getLocation] leaf_x leaf_y
      dict set leaves $leaf [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
    }
  }
  if {[dict size $leaves] == 0} {
    error "cts: no leaf buffer of the free tree found for [$macro getName]"
  }

  # The branches of the nearest leaf buffers reach the gate at different times, which gives finer steps than
  # the levels of one branch.
  set taps {}
  set nearest_leaves [lrange [lsort -integer -stride 2 -index 1 $leaves] 0 [expr {2 * $macro_gate_leaves - 1}]]
  foreach {leaf gap} $nearest_leaves {
    set tap [[$leaf findITerm A] getNet]
    for {set level 0} {$level < 3 && $tap ne "" && [clock_driver $tap] ne ""} {incr level} {
      if {$tap ni $taps} {
        lappend taps $tap
      }
      set tap [tap_above $tap $tree_buffers]
    }
  }
  set budget [dict get $macro_clock_budget [string map {\\ {}} [$macro getName]]]
  lappend hangs [list $gate $macro $taps [expr {$budget + $macro_clock_placed_offset}]]
}

# GATE TAPS AND SIZES
# A tap high in the tree feeds many registers, and a gate's wire on it slows them all. A tap is therefore taken
# only while its driver stays within a few picoseconds of its arrival without the gates.
proc driver_arrival {net} {
  set driver [clock_driver $net]
  estimate_parasitics -placement
  return [get_property [sta::db_to_sta_pin [$driver findITerm Y]] arrival_max_rise]
}
set tap_arrival {}
foreach hang $hangs {
  foreach tap [lindex $hang 2] {
    if {![dict exists $tap_arrival $tap]} {
      dict set tap_arrival $tap [driver_arrival $tap]
    }
  }
}

# Gates that share a tap load it together, so every gate is hung first and each is then chosen again with the
# others in place, twice over.
foreach hang $hangs {
  lassign $hang gate macro taps target
  [$gate findITerm CLK] connect [lindex $taps [expr {min(1, [llength $taps] - 1)}]]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach hang $hangs {
    lassign $hang gate macro taps target
    set clock_pin [$gate findITerm CLK]
    # Where every tap slows down too much, the one that slows down least is taken.
    set allowed {}
    set least ""
    foreach tap $taps {
      $clock_pin disconnect
      $clock_pin connect $tap
      set slowdown [expr {[driver_arrival $tap] - [dict get $tap_arrival $tap]}]
      if {$slowdown <= $macro_gate_tap_slowdown} {
        lappend allowed $tap
      }
      if {$least eq "" || $slowdown < $least_slowdown} {
        set least $tap
        set least_slowdown $slowdown
      }
    }
    if {[llength $allowed] == 0} {
      set allowed [list $least]
    }
    set best ""
    foreach tap $allowed {
      $clock_pin disconnect
      $clock_pin connect $tap
      foreach size $macro_gate_placed_sizes {
        $gate swapMaster [[ord::get_db] findMaster $size]
        set miss [expr {abs([macro_arrival $macro] - $target)}]
        if {$best eq "" || $miss < $best_miss} {
          set best [list $tap $size]
          set best_miss $miss
        }
      }
    }
    lassign $best tap size
    $clock_pin disconnect
    $clock_pin connect $tap
    $gate swapMaster [[ord::get_db] findMaster $size]
  }
}
foreach hang $hangs {
  lassign $hang gate macro taps target
  set tap [[$gate findITerm CLK] getNet]
  puts [format "CTS %s %s on %s, macro at %.1f ps against %.1f ps" [$gate getName] \
    [[$gate getMaster] getName] [$tap getName] [macro_arrival $macro] $target]
}

source $flow_dir/scan_restitch.tcl
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew_before_repair.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin

# The platform bars the delay cells from every repair, but padding hold is what they are for, so hold
# repair alone may use them.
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
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $report_dir/cts_skew_$corner.rpt
  report_clock_latency -corner $corner > $report_dir/cts_latency_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $report_dir/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_design_area

# OUTPUT
write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
