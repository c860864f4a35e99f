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

# FLOORPLAN
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set rows [$block getRows]
set row_height [expr {double([[[lindex $rows 0] getSite] getHeight]) / $dbu}]

set macros {}
set strip_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set strip_top [expr {max($strip_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}

# M9 PAIRS
# A pair is a VDD strap and a VSS strap side by side. Each macro gets its master's count of pairs
# over it, which take stacks down to its M4 pins, and each piece of row in the macro strip gets a
# pair inside it, since its rails meet no other strap. A pair at a core edge ends the rails there
# when no other pair lies within half a pitch, and mesh pairs fill every gap wider than the pitch.
proc pair_width {kind} {
  lassign [dict get $::m9_pairs $kind] width spacing
  expr {2 * $width + $spacing}
}
proc strap_width {kind} {
  lindex [dict get $::m9_pairs $kind] 0
}
proc pair_gap {kind} {
  lindex [dict get $::m9_pairs $kind] 2
}

# A strap lies wholly over a macro or wholly clear of it and its halo, since the stacks under a
# strap that ends in a halo are cut off there.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu}]
  lappend keep_outs [list [expr {$low - $macro_halo_x - $m9_macro_clearance}] [expr {$low + $m9_macro_clearance}]]
  lappend keep_outs [list [expr {$high - $m9_macro_clearance}] [expr {$high + $macro_halo_x + $m9_macro_clearance}]]
}

proc pair_fits {centre kind} {
  set width [strap_width $kind]
  set left [expr {$centre - [pair_width $kind] / 2.0}]
  foreach strap [list $left [expr {$left + [pair_width $kind] - $width}]] {
    foreach zone $::keep_outs {
      if {$strap < [lindex $zone 1] && $strap + $width > [lindex $zone 0]} {
        return 0
      }
    }
  }
  expr {$left >= $::core_lx && $left + [pair_width $kind] + $width / 2.0 <= $::core_ux}
}

# The grid builder drops a strap that comes too near a strap of another pair, so pairs keep the
# larger of their two gaps.
proc pairs_apart {centre kind other_centre other_kind} {
  set least [expr {([pair_width $kind] + [pair_width $other_kind]) / 2.0 + max([pair_gap $kind], [pair_gap $other_kind])}]
  expr {abs($centre - $other_centre) >= $least - 1e-6}
}
proc pair_clear {centre kind} {
  if {![pair_fits $centre $kind]} {
    return 0
  }
  foreach other $::pairs {
    if {![pairs_apart $centre $kind {*}$other]} {
      return 0
    }
  }
  return 1
}

proc piece_covered {low high} {
  foreach pair $::pairs {
    lassign $pair centre kind
    set half [expr {[pair_width $kind] / 2.0}]
    if {$centre - $half >= $low && $centre + $half <= $high} {
      return 1
    }
  }
  return 0
}

set pairs {}
foreach inst $macros {
  set box [$inst getBBox]
  set width [expr {double([$box dx]) / $dbu}]
  lassign [dict get $macro_pairs [[$inst getMaster] getName]] count kind
  for {set i 0} {$i < $count} {incr i} {
    lappend pairs [list [expr {double([$box xMin]) / $dbu + ($i + 0.5) * $width / $count}] $kind]
  }
}
set pairs [lsort -unique $pairs]

# Channels between macros, narrower than a mesh pair with its gaps
set mesh_pair [pair_width mesh]
set pieces {}
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMin] < $strip_top * $dbu} {
    lappend pieces [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set pieces [lsort -unique $pieces]
foreach piece $pieces {
  lassign $piece low high
  if {$high - $low < $mesh_pair + 2 * [pair_gap mesh] && ![piece_covered $low $high]} {
    if {$high - $low < [pair_width channel]} {
      error "pdn: a row piece of [format %.3f [expr {$high - $low}]] um at x [format %.3f $low] has no room for a strap pair"
    }
    lappend pairs [list [expr {($low + $high) / 2.0}] channel]
  }
}

# Core edges. The grid builder wants a pair's offset plus its width inside the core, so the last
# pair keeps half a strap from the right edge.
set centres [lsort -real [lmap pair $pairs {lindex $pair 0}]]
if {[lindex $centres 0] - $core_lx > $m9_pitch / 2.0} {
  lappend pairs [list [expr {$core_lx + $mesh_pair / 2.0}] mesh]
}
if {$core_ux - [lindex $centres end] > $m9_pitch / 2.0} {
  lappend pairs [list [expr {$core_ux - $mesh_pair / 2.0 - [strap_width mesh] / 2.0}] mesh]
}

# Mesh fill. A fill pair moves off the keep-outs by whole sites, at most half way to its neighbours,
# and is left out only where no place is free and the gap stays within a quarter over the pitch.
set site_width [expr {double([[[lindex $rows 0] getSite] getWidth]) / $dbu}]
set anchors [lsort -real -index 0 $pairs]
foreach left [lrange $anchors 0 end-1] right [lrange $anchors 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 0]}]
  set count [expr {int(ceil($gap / $m9_pitch - 1e-6)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set ideal [expr {[lindex $left 0] + $i * $gap / ($count + 1)}]
    set found 0
    for {set step 0} {$step * $site_width <= $gap / ($count + 1) / 2.0 && !$found} {incr step} {
      foreach centre [list [expr {$ideal + $step * $site_width}] [expr {$ideal - $step * $site_width}]] {
        if {!$found && [pair_clear $centre mesh]} {
          lappend pairs [list $centre mesh]
          set found 1
        }
      }
    }
    if {!$found && $gap > 1.25 * $m9_pitch} {
      error "pdn: no room for an M9 pair near x [format %.3f $ideal]"
    }
  }
}

# Wider pieces of row, where the fill left none
foreach piece $pieces {
  lassign $piece low high
  if {![piece_covered $low $high]} {
    set centre [expr {($low + $high) / 2.0}]
    if {![pair_clear $centre mesh]} {
      error "pdn: the row piece at x [format %.3f $low] has no M9 pair"
    }
    lappend pairs [list $centre mesh]
  }
}

# Every pair starts on the manufacturing grid.
set placed {}
set last {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair centre kind
  if {![pair_fits $centre $kind] || ([llength $last] > 0 && ![pairs_apart $centre $kind {*}$last])} {
    error "pdn: no room for the M9 pair at x [format %.3f $centre]"
  }
  set last $pair
  lappend placed [list [expr {round(($centre - [pair_width $kind] / 2.0) * $dbu) / double($dbu)}] $kind]
}
puts "PDN M9 pairs, left edges: [join [lmap pair $placed {format %.3f:%s {*}$pair}]]"

# CORE GRID
# Rails on M1 and M2, a mesh on M8 and M9, and via stacks from the M9 straps down to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M8 straps run along the middle of every row, VDD and VSS in turn, clear of the stack pads on the
# rails. The grid builder leaves them out over the macros, where the stacks to the M4 pins pass.
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $row_height}] \
  -offset [expr {$row_height / 2.0}] -spacing [expr {$row_height - $m8_width}]

set core_width [expr {$core_ux - $core_lx}]
foreach pair $placed {
  lassign $pair left kind
  lassign [dict get $m9_pairs $kind] width spacing
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $core_width \
    -offset [expr {$left - $core_lx + $width / 2.0}] -number_of_straps 1
}

# The stacks are kept narrow, because their M7 pads may be at most 0.64 um wide and every stack
# column takes vertical tracks from M3, M5 and M7. The cut pitch keeps the V6 and V8 arrays at the
# spacing the kit's rules ask for.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# MACRO GRID
# Stacks from the M9 straps over each macro to its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

# OUTPUT
write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
