# SRAM CLOCK GATES
# Each macro's clock gate is fixed before the tree among the registers nearest the macro's clock pin, at the free
# site nearest their centre, so that the tree taps it over a short wire, as it would a register there, and the
# gate drives the macro's wire itself. Standing at the pin instead, its wire from the tree loaded the upper
# levels and spread the registers' arrivals. Global placement has run, so the logic may still overlap the
# gate, and the legal placement that follows moves it off.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# FIXED OBSTACLES
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of a row, as {from to} pairs.
proc free_spans {row} {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $::obstacles {
    lassign $obstacle lx ly ux uy
    if {$uy <= [$box yMin] || $ly >= [$box yMax]} continue
    set kept {}
    foreach span $spans {
      lassign $span from to
      if {$ux <= $from || $lx >= $to} {
        lappend kept $span
        continue
      }
      if {$lx > $from} {
        lappend kept [list $from $lx]
      }
      if {$ux < $to} {
        lappend kept [list $ux $to]
      }
    }
    set spans $kept
  }
  return $spans
}

# Clock pins of the registers on the clock's root net, which the free tree will drive.
set clock_net [[$block findBTerm $core_clock] getNet]
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
  if {[string match $macro_clock_gate [[[$iterm getInst] getMaster] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  lappend register_pins [list $x $y]
}

# PLACE EACH GATE
set dbu [$block getDefUnits]
set gate_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pin [$macro findITerm $macro_clock_pin]
  set net [$pin getNet]
  set driver [odb::dbNet_getFirstOutput $net]
  if {$driver eq "NULL" || ![string match $macro_clock_gate [[[$driver getInst] getMaster] getName]]} {
    error "macro gates: [$macro getName] has no clock gate of its own on [$net getName]"
  }
  if {[llength [$net getITerms]] != 2} {
    error "macro gates: the gate of [$macro getName] drives more than the macro"
  }
  set gate [$driver getInst]
  $gate swapMaster [[ord::get_db] findMaster [lindex $macro_gate_sizes end]]
  set width [[$gate getMaster] getWidth]
  lassign [$pin getAvgXY] found macro_x macro_y
  set by_gap {}
  foreach register $register_pins {
    lassign $register x y
    lappend by_gap [list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $x $y]
  }
  set centre_x 0
  set centre_y 0
  set nearest [lrange [lsort -real -index 0 $by_gap] 0 [expr {$macro_gate_registers - 1}]]
  foreach register $nearest {
    set centre_x [expr {$centre_x + [lindex $register 1] / double([llength $nearest])}]
    set centre_y [expr {$centre_y + [lindex $register 2] / double([llength $nearest])}]
  }

  set best {}
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    set gap_y [expr {abs($row_y + $row_height / 2 - $centre_y)}]
    if {$best ne "" && $gap_y >= $best_gap} continue
    foreach span [free_spans $row] {
      lassign $span from to
      if {$to - $from < $width} continue
      set x [expr {int($centre_x) - $width / 2}]
      set x [expr {$from + (($x - $from) / $site_width) * $site_width}]
      set x [expr {max($from, min($x, $to - $width))}]
      set gap [expr {abs($x + $width / 2 - $centre_x) + $gap_y}]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $x $row_y [$row getOrient]]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "macro gates: no free site for the gate of [$macro getName]"
  }
  lassign $best x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  set box [$gate getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr gate_count
  puts "MACRO GATE [$gate getName] at [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]],\
    [format %.1f [expr {(abs($x - $macro_x) + abs($y - $macro_y)) / double($dbu)}]] um from the clock pin of [$macro getName]"
}
puts "MACRO GATES $gate_count placed"
