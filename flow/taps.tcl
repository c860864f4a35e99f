source $::env(FLOW_DIR)/settings.tcl

read_db $build_dir/2_pdn.odb

# TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y
global_connect

# TAP REACH
# Rows in the macro channels are short, so every piece of row is checked for a tap within reach of
# each of its sites along the row itself.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
array set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    lappend taps_by_row($y) [expr {$x + [[$inst getMaster] getWidth] / 2}]
  }
}
set worst 0
set worst_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps {}
  if {[info exists taps_by_row([$box yMin])]} {
    foreach tap $taps_by_row([$box yMin]) {
      if {$tap >= [$box xMin] && $tap <= [$box xMax]} {
        lappend taps $tap
      }
    }
  }
  if {[llength $taps] == 0} {
    error "taps: row [$row getName] has no tap"
  }
  set taps [lsort -integer $taps]
  set far [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set far [expr {max($far, ($right - $left) / 2)}]
  }
  if {$far > $worst} {
    set worst $far
    set worst_row [$row getName]
  }
}
puts "TAPS farthest site [format %.2f [expr {double($worst) / $dbu}]] um from a tap on its row ($worst_row)"
if {$worst > 30.0 * $dbu} {
  error "taps: a site lies [format %.2f [expr {double($worst) / $dbu}]] um from the nearest tap on its row"
}

# OUTPUT
write_db $build_dir/3_taps.odb
write_def $build_dir/3_taps.def
