source $::env(FLOW_DIR)/settings.tcl

# CORNERS
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FROZEN CELLS
# Every cell of the frozen layout but the fill is held in place. The names are kept so that the end of the
# stage can count what changed.
remove_fillers
set frozen_cells {}
foreach inst [$block getInsts] {
  lappend frozen_cells [$inst getName]
}
global_route -start_incremental

# PATCH
# The patch file holds one command a line, written from the frozen and the patched netlists. A new register
# takes its scan twin at once, and a patched net keeps its netlist name behind the change's prefix, so that two
# changes on one database never share a name.
set eco_prefix eco_
if {[info exists ::env(ECO_PREFIX)]} {
  set eco_prefix $::env(ECO_PREFIX)
}
array set clock_sibling {}
set new_cells {}
set touched_nets {}
set lost_loads {}

proc touch {net} {
  lappend ::touched_nets $net
}

# Names keep the database's own form, in which the brackets of a netlist name are escaped, so that
# parasitics and netlists written from the database name the new objects as they do the frozen ones.
proc db_name {name} {
  string map {[ {\[} ] {\]}} $name
}

proc eco_net {name} {
  set net [$::block findNet [db_name $::eco_prefix$name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $::eco_prefix$name]]
  }
  return $net
}

proc source_net {kind args} {
  switch $kind {
    pin {
      lassign $args inst_name pin
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no cell $inst_name in the frozen layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
      # An input port drives its port buffer alone, and the logic hangs on that buffer's output.
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    output {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
    }
    new {
      set net [eco_net [lindex $args 0]]
    }
  }
  if {$net eq "NULL"} {
    error "eco: $kind $args has no net in the frozen layout"
  }
  return $net
}

proc eco_cell {name master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name whole drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  lappend ::new_cells [odb::dbInst_create $::block $master [db_name $name]]
}

proc eco_output {cell pin net_name} {
  set net [eco_net $net_name]
  [[$::block findInst $cell] findITerm $pin] connect $net
  touch $net
}

proc eco_input {cell pin kind args} {
  set net [source_net $kind {*}$args]
  [[$::block findInst $cell] findITerm $pin] connect $net
  touch $net
}

proc eco_clock {cell pin sibling sibling_pin} {
  set ::clock_sibling([db_name $cell]) $sibling
  set net [[[$::block findInst $sibling] findITerm $sibling_pin] getNet]
  [[$::block findInst $cell] findITerm $pin] connect $net
  touch $net
}

# The port keeps its net, whose frozen driver lets go of it.
set driven_ports {}
proc eco_drive_port {cell pin port} {
  lappend ::driven_ports $port
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ::lost_loads [$iterm getInst]
      $iterm disconnect
    }
  }
  [[$::block findInst $cell] findITerm $pin] connect $net
  touch $net
}

proc eco_reconnect {inst_name pin kind args} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    set driver [odb::dbNet_getFirstOutput $old]
    if {$driver ne "NULL"} {
      lappend ::lost_loads [$driver getInst]
    }
  }
  set net [source_net $kind {*}$args]
  $iterm connect $net
  touch $net
}

proc eco_port {port kind args} {
  error "eco: a port driven straight from a frozen cell ($port) is not handled"
}

source $::env(ECO_PATCH)
puts "ECO [llength $new_cells] cells created"

# PORT BUFFERS
# An output that the patch drives gets a port buffer of its own, as every switching port has in the frozen
# layout.
foreach port $driven_ports {
  set name ${eco_prefix}output_[regsub -all {\W} $port _]
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer -buffer_name $name -net_name $name
}
foreach inst [$block getInsts] {
  if {[string match ${eco_prefix}output_* [$inst getName]] && $inst ni $new_cells} {
    lappend new_cells $inst
  }
}

# DEAD LOGIC
# Cells of the frozen layout that now drive nothing go, and so, in turn, do their own drivers.
set removed_cells {}
set candidates $lost_loads
while {[llength $candidates]} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    if {[$inst getName] in $removed_cells} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set driver [odb::dbNet_getFirstOutput $net]
        if {$driver ne "NULL"} {
          lappend next [$driver getInst]
        }
      }
      touch $net
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  set candidates $next
}
puts "ECO [llength $removed_cells] cells removed: [lsort $removed_cells]"

# Nets left with no pin at all go too.
set live_nets {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName}]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend live_nets $net
  }
}
set touched_nets $live_nets
global_connect

# PLACEMENT
# A new register starts on the frozen register whose clock net it shares, so that it hangs on the same leaf
# of the tree. Every other new cell starts at the centre of the placed cells that it shares a net with,
# leaving out nets of more than a few pins such as clocks and enables. Cells joined only to new cells
# follow in a later pass.
proc neighbours_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set waiting {}
foreach inst $new_cells {
  if {[info exists clock_sibling([$inst getName])]} {
    $inst setLocation {*}[[$block findInst $clock_sibling([$inst getName])] getLocation]
    $inst setPlacementStatus PLACED
  } else {
    lappend waiting $inst
  }
}

# SCAN
# Once the new registers stand on their clock siblings, each takes its scan enable from the nearest frozen
# scan flop and joins that flop's chain just ahead of it. Every scan flop inverts, so an inverter after the
# new flop on the scan path alone keeps the chain's polarity, which the frozen chain ends were set for. The
# inverters are placed with the other new cells.
proc nearest_scan_flop {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_gap 0
  foreach name $::frozen_cells {
    set other [$::block findInst $name]
    if {$other eq "NULL" || ![string match SDF* [[$other getMaster] getName]]} continue
    if {[[[$other findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} continue
    lassign [$other getLocation] other_x other_y
    set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return $best
}

set scan_inverters {}
foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set next_flop [nearest_scan_flop $inst]
  if {$next_flop eq ""} {
    error "eco: no frozen scan flop shares the clock of [$inst getName]"
  }
  [$inst findITerm SE] connect [[$next_flop findITerm SE] getNet]
  set chain_net [[$next_flop findITerm SI] getNet]
  [$next_flop findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  set index [llength $scan_inverters]
  set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${eco_prefix}scan_inverter_$index]
  set scan_net [odb::dbNet_create $block ${eco_prefix}scan_net_$index]
  [$inverter findITerm A] connect [[$inst findITerm QN] getNet]
  [$inverter findITerm Y] connect $scan_net
  [$next_flop findITerm SI] connect $scan_net
  lappend scan_inverters $inverter
  touch $chain_net
  touch $scan_net
  touch [[$inst findITerm QN] getNet]
  puts "ECO scan: [$inst getName] joins the chain ahead of [$next_flop getName]"
}

set new_cells [concat $new_cells $scan_inverters]
set waiting [concat $waiting $scan_inverters]

for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    set centre [neighbours_centre $inst]
    if {![llength $centre]} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "eco: no placed neighbour for [lmap inst $waiting {$inst getName}]"
}

# The frozen cells are locked while the new ones are legalized, so that only new cells move. Cells that were
# fixed stay so.
set movable_frozen {}
foreach name $frozen_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    lappend movable_frozen $name
  }
}
proc hold_frozen {status} {
  foreach name $::movable_frozen {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
hold_frozen LOCKED
detailed_placement
hold_frozen PLACED
global_connect

# TIMING REPAIR
# Only the new logic's paths can fail. Frozen cells keep their sizes and repair may buffer only the nets that
# reach a new cell. Frozen paths met sign-off with less than the flow's hold margin, which repair would
# otherwise pad again all over the block.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
set_dont_touch [get_nets *]
set patch_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend patch_nets [$net getName]
    }
  }
}
unset_dont_touch [get_nets [lsort -unique $patch_nets]]
# The frozen nets keep their extracted parasitics from the hand-off views. New nets have none until they are
# routed, which reads their hold pessimistically and their setup a little too well.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env(TOP_NAME)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set ::env(MOLOKAI_MODE) shift
unset_case_analysis [get_ports $scan_enable_port]
read_sdc $::env(FLOW_SDC)
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
unset ::env(MOLOKAI_MODE)
read_sdc $::env(FLOW_SDC)
set_dont_use $hold_cells

# The supply nets were held too, which would keep the fill off them. The spares keep the hold that the frozen
# layout gave them.
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $spare_prefix* $name] && ![string match *_tie $name] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match $spare_prefix*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Cells that repair added are new cells too.
set frozen_set [dict create]
foreach name $frozen_cells {
  dict set frozen_set $name 1
}
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_set [$inst getName]]} {
    lappend added_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
}
hold_frozen LOCKED
detailed_placement
hold_frozen PLACED
check_placement -verbose
global_connect

# ROUTING
# Every net whose pins changed loses its wires and is routed again, from new guides.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName} name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "ECO [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1
check_wiring

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $report_dir/final_drc.rpt

# OUTPUT
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/final.v

source $flow_dir/routed_summary.tcl

set record [open $report_dir/eco_changes.txt w]
puts $record "cells_added [llength $added_cells]"
puts $record "cells_removed [llength $removed_cells]"
puts $record "nets_routed_again [llength $rerouted]"
puts $record "added [lsort $added_cells]"
puts $record "removed [lsort $removed_cells]"
puts $record "nets [lsort $rerouted]"
close $record
