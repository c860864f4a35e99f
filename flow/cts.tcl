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

# SRAM CLOCK PINS
# The macros come off their clock nets while the tree is built, so that it balances the registers
# alone. Each macro is hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
report_cts -out_file $report_dir/cts.rpt

# HANG THE SRAMS
# Each macro gets a buffer of its own on the ungated tree near its nearest register, taken from the input net
# of that register's branch driver, one level above the branch that feeds the register's leaf buffer. The
# macro's own buffer and long wire then add about one tree level, and it sees about the register's latency
# instead of one level more, which its reads can spare and its hold repair cannot. The buffer stands beside
# the tap's driver and drives the macro's wire itself, which keeps that wire off the tree.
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

set tree_buffers [concat $clock_buffers $clock_root_buffer]
set dbu [$block getDefUnits]
foreach entry $macro_clocks {
  lassign $entry macro root_net
  set pin [$macro findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set source [[lindex [$root_net getBTerms] 0] getName]
  set clock ""
  foreach candidate [all_clocks] {
    if {$source in [lmap port [get_property $candidate sources] {get_full_name $port}]} {
      set clock $candidate
    }
  }

  set nearest ""
  foreach clock_pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set sink [sta::sta_to_db_pin $clock_pin]
    if {[[[$sink getInst] getMaster] isBlock]} {
      continue
    }
    set leaf [clock_driver [$sink getNet]]
    if {$leaf eq "" || [[$leaf getMaster] getName] ni $clock_buffers} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set gap [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
    if {($nearest eq "" || $gap < $nearest_gap) && [on_free_tree $leaf $root_net $tree_buffers]} {
      set nearest $leaf
      set nearest_gap $gap
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of the free tree found for [$macro getName]"
  }

  set branch_net [[$nearest findITerm A] getNet]
  set branch_driver [clock_driver $branch_net]
  if {$branch_driver ne "" && [[$branch_driver getMaster] getName] in $tree_buffers} {
    set branch_net [[$branch_driver findITerm A] getNet]
  }
  set name [string map {\\ {} . _ [ _ ] {}} [$macro getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set branch_driver [clock_driver $branch_net]
  if {$branch_driver eq ""} {
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  } else {
    $buffer setLocation {*}[$branch_driver getLocation]
  }
  $buffer setPlacementStatus PLACED
  puts "CTS [$macro getName] on [$branch_net getName], above [$nearest getName], [format %.1f [expr {double($nearest_gap) / $dbu}]] um from its pin"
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
