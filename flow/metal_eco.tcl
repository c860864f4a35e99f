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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# START
# Every cell, the fill included, stays where it is and keeps its master. Only spares change their nets.
source $flow_dir/metal_procs.tcl
set start_cells [cell_records]
global_route -start_incremental

# FREE SPARES
collect_free_spares

# PATCH
# The patch holds one command a line, written from the punt database's netlist and the patched netlist mapped
# onto the spares' masters. Its commands are first recorded, since a cell's spare is chosen by where the cell's
# neighbours are.
proc db_name {name} {
  string map {[ {\[} ] {\]}} $name
}

set patch_cells {}
array set patch_master {}
array set patch_pins {}
array set clock_sibling {}
set port_drives {}
set reconnects {}

proc eco_cell {name master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name whole drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  lappend ::patch_cells $name
  set ::patch_master($name) $master_name
}
proc eco_output {cell pin net_name} {
  lappend ::patch_pins($cell) [list $pin output new $net_name]
}
proc eco_input {cell pin kind args} {
  lappend ::patch_pins($cell) [list $pin input $kind {*}$args]
}
proc eco_clock {cell pin sibling sibling_pin} {
  set ::clock_sibling($cell) [list $pin $sibling $sibling_pin]
}
proc eco_drive_port {cell pin port} {
  lappend ::port_drives [list $port new $cell $pin]
}
proc eco_port {port kind args} {
  lappend ::port_drives [list $port $kind {*}$args]
}
proc eco_reconnect {inst_name pin kind args} {
  lappend ::reconnects [list $inst_name $pin $kind {*}$args]
}
source $::env(ECO_PATCH)
puts "METAL [llength $patch_cells] patch cells"

# NETS
# A patch net keeps its netlist name behind an eco_ prefix. Leaves are pins of the punt database or its ports.
proc patch_net {name} {
  set net [$::block findNet [db_name eco_$name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name eco_$name]]
  }
  return $net
}

proc source_net {kind args} {
  switch $kind {
    pin {
      lassign $args inst_name pin
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "metal eco: no cell $inst_name in the start layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    new {
      set net [patch_net [lindex $args 0]]
    }
  }
  if {$net eq "NULL"} {
    error "metal eco: $kind $args has no net in the start layout"
  }
  return $net
}

# Every output port keeps its port buffer, whose input takes the new logic.
proc port_buffer {port} {
  set net [[$::block findBTerm $port] getNet]
  set driver [odb::dbNet_getFirstOutput $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "metal eco: output $port has no port buffer"
  }
  return [$driver getInst]
}

# SPARE FLOPS
# A new register takes the free spare flop nearest the leaf buffer that drives its stage's gated clock, so that
# it sees about the clock of the registers beside it.
array set spare_of {}
foreach cell $patch_cells {
  if {![info exists clock_sibling($cell)]} continue
  lassign $clock_sibling($cell) pin sibling sibling_pin
  set sibling_inst [$block findInst [db_name $sibling]]
  if {$sibling_inst eq "NULL"} {
    error "metal eco: no register $sibling in the start layout"
  }
  set clock_net [[$sibling_inst findITerm $sibling_pin] getNet]
  set leaf [odb::dbNet_getFirstOutput $clock_net]
  lassign [inst_centre [$leaf getInst]] x y
  set spare [claim_spare $patch_master($cell) $x $y]
  set spare_of($cell) $spare
  join_pin $spare CLK $clock_net
  foreach entry $patch_pins($cell) {
    lassign $entry pin direction kind
    join_pin $spare $pin [source_net $kind {*}[lrange $entry 3 end]]
  }
  puts "METAL [$spare getName] is $cell on [$clock_net getName] (leaf [[$leaf getInst] getName])"
}

# SPARE GATES
# Every other cell takes the free spare of its master nearest the centre of the placed pins that it joins,
# leaving out nets of many pins. Cells that join only other new cells wait for a later pass.
proc pin_points {cell} {
  set points {}
  foreach entry $::patch_pins($cell) {
    lassign $entry pin direction kind
    set args [lrange $entry 3 end]
    set net [source_net $kind {*}$args]
    if {[llength [$net getITerms]] > 16} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced] || [string match $::spare_prefix* [$inst getName]] && $inst ni $::used_spares} continue
      lappend points [inst_centre $inst]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach drive $::port_drives {
    if {[lindex $drive 1] eq "new" && [lindex $drive 2] eq $cell} {
      lappend points [inst_centre [port_buffer [lindex $drive 0]]]
    }
  }
  return $points
}

set waiting {}
foreach cell $patch_cells {
  if {![info exists spare_of($cell)]} {
    lappend waiting $cell
  }
}
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
  set still {}
  foreach cell $waiting {
    set points [pin_points $cell]
    if {![llength $points]} {
      lappend still $cell
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set spare_of($cell) [claim_spare $patch_master($cell) $x $y]
    # The chosen spare joins its nets now, so that the cells still waiting find it.
    foreach entry $patch_pins($cell) {
      lassign $entry pin direction kind
      join_pin $spare_of($cell) $pin [source_net $kind {*}[lrange $entry 3 end]]
    }
    puts "METAL [$spare_of($cell) getName] is $cell"
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "metal eco: no placed neighbour for $waiting"
}

# PORTS AND RECONNECTIONS
foreach drive $port_drives {
  set port [lindex $drive 0]
  set buffer [port_buffer $port]
  if {[lindex $drive 1] eq "new"} {
    lassign $drive port kind cell pin
    set net [[$spare_of($cell) findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [db_name eco_port_[regsub -all {\W} $port _]]]
      join_pin $spare_of($cell) $pin $net
    }
  } else {
    set net [source_net {*}[lrange $drive 1 end]]
  }
  # Other cells that read the port's own net keep reading what they read, which is the buffer's old input.
  set old_net [[$buffer findITerm A] getNet]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      join_pin [$iterm getInst] [[$iterm getMTerm] getName] $old_net
      puts "METAL port $port: [[$iterm getInst] getName] moves to [$old_net getName]"
    }
  }
  join_pin $buffer A $net
  puts "METAL port $port: [$buffer getName] now reads [$net getName]"
}
foreach entry $reconnects {
  lassign $entry inst_name pin kind
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name in the start layout"
  }
  join_pin $inst $pin [source_net $kind {*}[lrange $entry 3 end]]
}

# SCAN
# A used spare flop takes the scan enable of the nearest scan flop of its clock and joins that flop's chain
# just ahead of it, with a spare inverter after it on the scan path, which keeps the chain's polarity.
proc nearest_scan_flop {inst} {
  lassign [inst_centre $inst] x y
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  set best_gap 0
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]] || [$other getName] in $::new_flop_names} continue
    lassign [inst_centre $other] other_x other_y
    set gap [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return $best
}

set new_flop_names {}
foreach cell $patch_cells {
  if {[info exists clock_sibling($cell)]} {
    lappend new_flop_names [$spare_of($cell) getName]
  }
}
set scan_inverters {}
foreach cell $patch_cells {
  if {![info exists clock_sibling($cell)]} continue
  set flop $spare_of($cell)
  set next_flop [nearest_scan_flop $flop]
  if {$next_flop eq ""} {
    error "metal eco: no scan flop shares the clock of $cell"
  }
  join_pin $flop SE [[$next_flop findITerm SE] getNet]
  set chain_net [[$next_flop findITerm SI] getNet]
  join_pin $flop SI $chain_net
  lassign [inst_centre $flop] x y
  lassign [inst_centre $next_flop] next_x next_y
  set inverter [claim_spare $scan_spare_inverter [expr {($x + $next_x) / 2}] [expr {($y + $next_y) / 2}]]
  join_pin $inverter A [[$flop findITerm QN] getNet]
  set scan_net [odb::dbNet_create $block eco_scan_[$flop getName]]
  join_pin $inverter Y $scan_net
  join_pin $next_flop SI $scan_net
  lappend scan_inverters $inverter
  puts "METAL scan: [$flop getName] joins the chain ahead of [$next_flop getName] through [$inverter getName]"
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again from new guides. The cells stay.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName} name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "METAL [llength $used_spares] spares used, [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/metal_eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1
check_wiring
global_connect
drt::check_drc -output_file $report_dir/final_drc.rpt

# CELLS UNCHANGED
check_cells_unchanged $start_cells

# OUTPUT
# The database is written ahead of extraction, which drops the router's patches. The parasitics go beside it
# for the hold stage that follows.
write_db $build_dir/patch.odb
write_def $build_dir/patch.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/patch.spef

set record [open $report_dir/metal_patch.txt w]
puts $record "spares_used [llength $used_spares]"
array set by_master {}
foreach inst $used_spares {
  incr by_master([[$inst getMaster] getName])
}
foreach master [lsort [array names by_master]] {
  puts $record "spares_used_$master $by_master($master)"
}
puts $record "nets_routed_again [llength $rerouted]"
foreach cell $patch_cells {
  puts $record "cell $cell [$spare_of($cell) getName]"
}
foreach inst $scan_inverters {
  puts $record "scan_inverter [$inst getName]"
}
puts $record "nets [lsort $rerouted]"
close $record
