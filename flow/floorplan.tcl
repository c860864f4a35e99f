source $::env(FLOW_DIR)/settings.tcl

# DESIGN
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design molokai

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# The die, not the core, is held to the aspect ratio, so the margins come off a 1.25:1 outline.
# Die height h solves (aspect*h - 2m)(h - 2m) = core area.
set m $core_margin
set a $die_aspect
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_height_exact [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows  [expr {int(round(($die_height_exact - 2.0 * $m) / $row_height))}]
set sites [expr {int(round(($a * ($rows * $row_height + 2.0 * $m) - 2.0 * $m) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2.0 * $m}]
set die_height  [expr {$core_height + 2.0 * $m}]

puts "FLOORPLAN cells $cell_count, cell area [format %.1f $cell_area] um2"
puts "FLOORPLAN macros $macro_count, macro area [format %.1f $macro_area] um2"
puts "FLOORPLAN core area = ([format %.1f $cell_area] + [format %.1f $macro_area]) / $core_utilization = [format %.1f $core_area] um2"
puts "FLOORPLAN die ${a}:1 with margin $m: height [format %.3f $die_height_exact] um"
puts "FLOORPLAN core $sites sites x $rows rows = [format %.3f $core_width] x [format %.3f $core_height] um"
puts "FLOORPLAN die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f [expr {$die_width / $die_height}]]"
puts "FLOORPLAN starting utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"

# The outline was frozen at RTL freeze. The arithmetic above stays as a record of what the present
# netlist would ask for, but the frozen die and core are what the floorplan uses.
set die_box [list 0 0 $die_width $die_height]
set core_box [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
if {[info exists die_outline]} {
  set die_box $die_outline
  set core_box $core_outline
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set frozen_core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  puts "FLOORPLAN frozen die $die_box, core $core_box"
  puts "FLOORPLAN starting utilization in the frozen outline [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $frozen_core_area}]] %"
}

initialize_floorplan \
  -die_area  $die_box \
  -core_area $core_box \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# MACRO GROUPS
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Indexes in an instance path below its unit, such as 3 in u_prot_bank[3] or 1 and 0 in u_repair_epoch1[0].
proc name_indexes {name} {
  set name [string map {\\ {}} $name]
  set name [regsub {^[^./]*[./]} $name ""]
  set name [regsub -all {\d+x\d+} $name ""]
  return [regexp -all -inline {\d+} $name]
}

set protection [find_macros $protection_master $protection_pattern]
set adjacency  [find_macros $adjacency_master $adjacency_pattern]
set repair     [find_macros $repair_master $repair_pattern]
foreach {group expected} [list protection 8 adjacency 1 repair 6] {
  if {[llength [set $group]] != $expected} {
    error "floorplan: found [llength [set $group]] $group macros, expected $expected"
  }
}
if {$macro_count != 15} {
  error "floorplan: the netlist holds $macro_count macros, expected 15"
}

# Protection banks by their one index.
array set bank {}
foreach inst $protection {
  set numbers [name_indexes [$inst getName]]
  set index [lindex $numbers end]
  if {[info exists bank($index)] || $index < 0 || $index > 7} {
    error "floorplan: no distinct bank index in [$inst getName]"
  }
  set bank($index) $inst
}

# Repair macros by epoch and slot, from the last two indexes or from one running index.
array set sid {}
foreach inst $repair {
  set numbers [name_indexes [$inst getName]]
  if {[llength $numbers] >= 2} {
    set epoch [lindex $numbers end-1]
    set slot  [lindex $numbers end]
  } else {
    set epoch [expr {[lindex $numbers end] / 3}]
    set slot  [expr {[lindex $numbers end] % 3}]
  }
  if {[info exists sid($epoch,$slot)] || $epoch > 1 || $slot > 2} {
    error "floorplan: no distinct epoch and slot in [$inst getName]"
  }
  set sid($epoch,$slot) $inst
}

# CHANNELS
proc signal_pin_counts {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [list $inputs $outputs]
}

set db [ord::get_db]
set buffer_area  [master_area [$db findMaster $hold_buffer_master]]
set capture_area [master_area [$db findMaster $capture_master]]

proc channel_width {master} {
  global buffer_area capture_area hold_buffers_per_input channel_density macro_halo_x
  global channel_min_width site_width dbu
  lassign [signal_pin_counts $master] inputs outputs
  set height [expr {double([$master getHeight]) / $dbu}]
  set logic [expr {2 * ($inputs * $hold_buffers_per_input * $buffer_area + $outputs * 2 * $capture_area)}]
  set width [expr {$logic / $channel_density / $height + 2.0 * $macro_halo_x}]
  set width [expr {max($width, $channel_min_width)}]
  set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]
  puts "FLOORPLAN channel of a [$master getName] pair: 2 x ($inputs inputs x $hold_buffers_per_input buffers\
    + $outputs outputs x 2 registers) = [format %.1f $logic] um2 at $channel_density over $height um,\
    with halos: [format %.3f $width] um"
  return $width
}

set protection_channel [channel_width [$db findMaster $protection_master]]
set repair_channel     [channel_width [$db findMaster $repair_master]]

# SOUTH STRIP
# Pin edges face each other across a channel: MY puts the pins east, R0 west.
set placements {}
proc add_macro {inst x y orient} {
  global placements
  lappend placements [list $inst $x $y $orient]
}
proc macro_width {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}
proc macro_height {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# Macro pins sit on M4 tracks only when the macro's origin is on the M4 pitch, so each row of the
# strip starts on the first placement row that is.
proc on_pin_track {y} {
  global macro_pin_pitch
  expr {round($y * 1000) % round($macro_pin_pitch * 1000) == 0}
}
set strip_y $core_ly
while {![on_pin_track $strip_y]} {
  set strip_y [expr {$strip_y + $row_height}]
}
set upper_row_y [snap_up [expr {$strip_y + [macro_height $bank(0)]}] $core_ly $row_height]
while {![on_pin_track $upper_row_y]} {
  set upper_row_y [expr {$upper_row_y + $row_height}]
}
puts "FLOORPLAN strip rows at y = $strip_y and $upper_row_y um"
set x [snap_up [expr {$core_lx + $ring_corner_width}] $core_lx $site_width]
set protection_lx $x
foreach pair {0 1} {
  set left  [expr {2 * $pair}]
  set right [expr {2 * $pair + 1}]
  set right_x [snap_up [expr {$x + [macro_width $bank($left)] + $protection_channel}] $core_lx $site_width]
  add_macro $bank($left)              $x       $strip_y     MY
  add_macro $bank($right)             $right_x $strip_y     R0
  add_macro $bank([expr {$left + 4}])  $x       $upper_row_y MY
  add_macro $bank([expr {$right + 4}]) $right_x $upper_row_y R0
  set x [snap_up [expr {$right_x + [macro_width $bank($right)] + $macro_gap}] $core_lx $site_width]
}
set protection_ux $x

set adjacency_x [snap_up [expr {$x + $macro_gap}] $core_lx $site_width]
add_macro $adjacency $adjacency_x $strip_y MY
set adjacency_ux [expr {$adjacency_x + [macro_width $adjacency]}]

# The repair block closes the strip at the east edge, and what is left goes to the adjacency.
set repair_width 0.0
foreach slot {0 1 2} {
  set repair_width [expr {$repair_width + [macro_width $sid(0,$slot)] + $repair_channel + [macro_width $sid(1,$slot)]}]
}
set x [snap_down [expr {$core_ux - $repair_width - 8 * $site_width}] $core_lx $site_width]
set repair_lx $x
foreach slot {0 1 2} {
  set right_x [snap_up [expr {$x + [macro_width $sid(0,$slot)] + $repair_channel}] $core_lx $site_width]
  add_macro $sid(0,$slot) $x       $strip_y MY
  add_macro $sid(1,$slot) $right_x $strip_y R0
  set x [snap_up [expr {$right_x + [macro_width $sid(1,$slot)] + $macro_gap}] $core_lx $site_width]
}
set repair_ux $x
set adjacency_free [expr {$repair_lx - $adjacency_ux}]

puts "FLOORPLAN strip: ring corner [format %.2f [expr {$protection_lx - $core_lx}]],\
  protection [format %.2f [expr {$protection_ux - $protection_lx}]],\
  adjacency [format %.2f [macro_width $adjacency]] + free [format %.2f $adjacency_free],\
  repair [format %.2f [expr {$repair_ux - $repair_lx}]], core [format %.2f [expr {$core_ux - $core_lx}]] um"
if {$repair_ux > $core_ux + 1e-6 || $adjacency_free < $adjacency_free_min} {
  error "floorplan: the south strip does not fit: [format %.2f $adjacency_free] um beside the adjacency macro,\
    at least $adjacency_free_min needed"
}

foreach placement $placements {
  lassign $placement inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - round($core_lx * $dbu)}]
  set dy [expr {[$box yMin] - round($core_ly * $dbu)}]
  if {$dx % [$site getWidth] != 0 || $dy % [$site getHeight] != 0 || [$inst getOrient] ne $orient} {
    error "floorplan: [$inst getName] is off the placement grid or turned to [$inst getOrient]"
  }
}
set strip_top [expr {$upper_row_y + [macro_height $bank(4)]}]
foreach placement $placements {
  set box [[lindex $placement 0] getBBox]
  set strip_top [expr {max($strip_top, double([$box yMax]) / $dbu)}]
}
puts "FLOORPLAN strip top at [format %.3f $strip_top] um"

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The free area beside the adjacency macro is held at half density, to leave room for the late change.
create_blockage -region [list [expr {$adjacency_ux + $macro_halo_x}] $core_ly [expr {$repair_lx - $macro_halo_x}] $strip_top] \
  -max_density $adjacency_free_density

# PINS
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $name whole bus index] && $bus eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc ordered_ports {bases} {
  set names {}
  foreach base $bases {
    set names [concat $names [port_bits $base]]
  }
  return $names
}

proc track_pattern {layer_name direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# Spreads the pins evenly over a stretch of an edge, on whole tracks, centred.
proc pin_positions {count low high origin step} {
  set tracks [expr {int(floor(($high - $low) / $step))}]
  set spacing [expr {$count > 1 ? min(4, int(floor(double($tracks) / ($count - 1)))) : 1}]
  if {$spacing < 1} {
    error "floorplan: $count pins do not fit in [format %.2f [expr {$high - $low}]] um"
  }
  set span [expr {($count - 1) * $spacing * $step}]
  set start [snap_up [expr {($low + $high - $span) / 2.0}] $origin $step]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$start + $i * $spacing * $step}]
  }
  return $positions
}

# Pins are given on their tracks, so the boundary snap only moves them inward by half a pin.
suppress_message PPL 70

# West and east: packet in and out, bit for bit at the same height above the strip.
set west [ordered_ports $packet_in_ports]
set east [ordered_ports $packet_out_ports]
if {[llength $west] != [llength $east]} {
  error "floorplan: [llength $west] packet-in pins against [llength $east] packet-out pins"
}
lassign [track_pattern $pin_layer_horizontal y] origin step
set ys [pin_positions [llength $west] [expr {$strip_top + 1.0}] [expr {$core_uy - 1.0}] $origin $step]
foreach in_port $west out_port $east y $ys {
  place_pin -pin_name $in_port  -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $out_port -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
}

# North: the failure events above the liveness vector, clock and core reset at the centre.
lassign [track_pattern $pin_layer_vertical x] origin step
set centre [expr {$die_width / 2.0}]
set north [ordered_ports $north_clock_ports]
set xs [pin_positions [llength $north] [expr {$centre - 1.0}] [expr {$centre + 1.0}] $origin $step]
foreach port $north x $xs {
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
}
set failure [ordered_ports $failure_ports]
set failure_centre [expr {($protection_lx + $adjacency_ux) / 2.0}]
set xs [pin_positions [llength $failure] [expr {$failure_centre - 4.0}] [expr {$failure_centre + 4.0}] $origin $step]
foreach port $failure x $xs {
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
}

# South: ring, scan and the ring clock and reset, in the ring corner.
set south [ordered_ports $south_ports]
set xs [pin_positions [llength $south] [expr {$core_lx + 0.5}] [expr {$protection_lx - 0.5}] $origin $step]
foreach port $south x $xs {
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "FLOORPLAN pin [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced pins without a place"
}

# OUTPUT
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
