source $::env(FLOW_DIR)/settings.tcl

read_db $build_dir/1_floorplan.odb

# The kit's technology gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# SUPPLY NETS
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# M9 STRAP PLACES
# Rows in the south strip are cut by the macros, so every piece of row there gets a VDD and VSS
# pair of its own; the regular pitch fills the rest of the core.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set strip_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {max($strip_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}

set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $strip_top * $dbu} {
    lappend pieces [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set pieces [lsort -unique $pieces]
set pieces [lsort -real -command {apply {{a b} {
  expr {([lindex $a 1] - [lindex $a 0]) < ([lindex $b 1] - [lindex $b 0]) ? -1 : 1}
}}} $pieces]

set pair_width [expr {2 * $channel_m9_width + $channel_m9_spacing}]
set channel_pairs {}
foreach piece $pieces {
  lassign $piece low high
  set covered 0
  foreach left $channel_pairs {
    if {$left >= $low && $left + $pair_width <= $high} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  if {$high - $low < $pair_width} {
    error "pdn: a row piece of [format %.3f [expr {$high - $low}]] um at x [format %.3f $low] has no room for a strap pair"
  }
  lappend channel_pairs [expr {round((($low + $high - $pair_width) / 2.0) * $dbu) / double($dbu)}]
}

set mesh_pairs {}
for {set x [expr {$core_lx + $mesh_m9_pitch / 2.0}]} {$x + 2 * $mesh_m9_width + $mesh_m9_spacing < $core_ux} \
    {set x [expr {$x + $mesh_m9_pitch}]} {
  set clear 1
  foreach left $channel_pairs {
    if {abs($left - $x) < $mesh_m9_pitch / 3.0} {
      set clear 0
    }
  }
  if {$clear} {
    lappend mesh_pairs $x
  }
}
puts "PDN M9 pairs over strip rows, left edges at [lsort -real $channel_pairs]"
puts "PDN M9 mesh pairs, left edges at [lmap x $mesh_pairs {format %.3f $x}]"

# CORE GRID
# Rails on M1 and M2, a mesh on M8 and M9, and via stacks from the M9 straps down to the M2 rails.
# The cut pitch keeps the stacked V6 and V8 arrays at the spacing the kit's rules ask for.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# The stacks from M9 to the rails pass through M8, so the M8 straps are kept thin and run along the
# middle of a row, clear of the stack pads on the rails either side.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set m8_vdd_centre [expr {11.5 * $row_height}]
set m8_vss_centre [expr {$m8_vdd_centre + (2 * round($mesh_m8_pitch / $row_height / 4) - 1) * $row_height}]
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch \
  -offset $m8_vdd_centre -spacing [expr {$m8_vss_centre - $m8_vdd_centre - $mesh_m8_width}]
set core_width [expr {$core_ux - $core_lx}]
# The offset places the centre of a pair's first strap; the lists hold the pairs' left edges.
foreach left $channel_pairs {
  add_pdn_stripe -grid core -layer M9 -width $channel_m9_width -spacing $channel_m9_spacing \
    -pitch $core_width -offset [expr {$left - $core_lx + $channel_m9_width / 2.0}] -number_of_straps 1
}
foreach left $mesh_pairs {
  add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -spacing $mesh_m9_spacing \
    -pitch $core_width -offset [expr {$left - $core_lx + $mesh_m9_width / 2.0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins run along M4; M5 straps over each macro take them up to the M8 mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

# OUTPUT
write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
