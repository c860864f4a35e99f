# SPARE CELLS
# Islands of spare cells on a square grid over every row of the core, each at the free legal sites nearest its
# grid point. Global placement has run, so the logic may still overlap them, and the legal placement that follows
# moves it off the fixed islands. Each island has one tie cell whose output ties every input of its spares.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ISLAND
# The island is packed into two stacked rows where it fits, or into more, narrower ones in a channel.
set spare_cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $kind$index $master]
  }
}
lappend spare_cells [list tie $spare_tie]
foreach cell $spare_cells {
  if {[$db findMaster [lindex $cell 1]] eq "NULL"} {
    error "spares: the kit has no [lindex $cell 1]"
  }
}

# Widest cells first, each into the row that is narrowest so far.
proc pack {count} {
  set rows {}
  set widths {}
  for {set index 0} {$index < $count} {incr index} {
    lappend rows {}
    lappend widths 0
  }
  set sized {}
  foreach cell $::spare_cells {
    lappend sized [list [[$::db findMaster [lindex $cell 1]] getWidth] $cell]
  }
  foreach item [lsort -integer -decreasing -index 0 $sized] {
    lassign $item width cell
    set narrowest 0
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $narrowest]} {
        set narrowest $index
      }
    }
    lset rows $narrowest [concat [lindex $rows $narrowest] [list $cell]]
    lset widths $narrowest [expr {[lindex $widths $narrowest] + $width}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set width [expr {int(ceil(double($width) / $::site_width)) * $::site_width}]
  return [list $width $rows]
}
set layouts {}
foreach count {2 3 4 6} {
  lappend layouts [pack $count]
}

# FREE ROW SPANS
# Rows by their y, each a list of spans free of fixed cells (taps, macros) and hard blockages.
array set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc cut_span {y lx ux} {
  if {![info exists ::spans($y)]} {
    return
  }
  set kept {}
  foreach span $::spans($y) {
    lassign $span from to orient
    if {$ux <= $from || $lx >= $to} {
      lappend kept $span
      continue
    }
    if {$lx > $from} {
      lappend kept [list $from $lx $orient]
    }
    if {$ux < $to} {
      lappend kept [list $ux $to $orient]
    }
  }
  set ::spans($y) $kept
}

proc cut_box {lx ly ux uy} {
  foreach y [array names ::spans] {
    if {$y + $::row_height > $ly && $y < $uy} {
      cut_span $y $lx $ux
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    cut_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  cut_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# GRID
# Centred on the core, so that the outer points lie half a pitch or less inside its edges.
set core [$block getCoreArea]
set pitch [expr {int(round($spare_pitch * $dbu))}]
set half [expr {$pitch / 2}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, int(round(double($core_width) / $pitch)))}]
set lines [expr {max(1, int(round(double($core_height) / $pitch)))}]
set grid_x [expr {[$core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
set grid_y [expr {[$core yMin] + ($core_height - ($lines - 1) * $pitch) / 2}]

# The lower-left corner nearest the grid point at which the layout's rows are free, inside the point's own square.
proc island_place {gx gy layout limit} {
  global spans site_width row_height
  lassign $layout width rows
  set count [llength $rows]
  set best {}
  set best_gap 0
  foreach y [lsort -integer [array names spans]] {
    set free {}
    set orients {}
    for {set index 0} {$index < $count} {incr index} {
      set row_y [expr {$y + $index * $row_height}]
      if {![info exists spans($row_y)]} {
        set free {}
        break
      }
      lappend orients [lindex $spans($row_y) 0 2]
      if {$index == 0} {
        set free [lmap span $spans($row_y) {lrange $span 0 1}]
        continue
      }
      set joint {}
      foreach span $free {
        foreach other $spans($row_y) {
          set from [expr {max([lindex $span 0], [lindex $other 0])}]
          set to [expr {min([lindex $span 1], [lindex $other 1])}]
          if {$to > $from} {
            lappend joint [list $from $to]
          }
        }
      }
      set free $joint
    }
    set gap_y [expr {abs($y + $count * $row_height / 2 - $gy)}]
    if {$gap_y > $limit} continue
    foreach span $free {
      lassign $span from to
      if {$to - $from < $width} continue
      set x [expr {$gx - $width / 2}]
      set x [expr {$from + (($x - $from) / $site_width) * $site_width}]
      set x [expr {max($from, min($x, $to - $width))}]
      set gap_x [expr {abs($x + $width / 2 - $gx)}]
      if {$gap_x > $limit} continue
      if {$best eq "" || $gap_x + $gap_y < $best_gap} {
        set best [list $x $y $orients]
        set best_gap [expr {$gap_x + $gap_y}]
      }
    }
  }
  return $best
}

proc place_row {island cells x y orient tie_net} {
  foreach cell $cells {
    lassign $cell name master_name
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master ${island}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($name eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    # A flop stays free of the hold on its changes, which would stop the tree builder.
    if {$name ne "tie" && ![string match flop* $name]} {
      $inst setDoNotTouch 1
    }
    incr x [$master getWidth]
  }
}

# REACH
# Every site of every row must lie within the reach of an island's box, Manhattan. Row by row, each island
# covers a stretch of the row, and the stretches must cover every span. The first site found out of reach is
# returned.
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
set islands {}

proc worst_gap {reach} {
  global row_spans islands site_width row_height
  foreach y [lsort -integer [array names row_spans]] {
    set site_y [expr {$y + $row_height / 2}]
    set stretches {}
    foreach island $islands {
      lassign $island name lx ly ux uy
      set gap_y [expr {$site_y < $ly ? $ly - $site_y : ($site_y > $uy ? $site_y - $uy : 0)}]
      if {$gap_y > $reach} continue
      set side [expr {$reach - $gap_y}]
      lappend stretches [list [expr {$lx - $side}] [expr {$ux + $side}]]
    }
    set stretches [lsort -integer -index 0 $stretches]
    foreach span [lsort -integer -index 0 $row_spans($y)] {
      lassign $span from to
      set needed [expr {$from + $site_width / 2}]
      set last [expr {$to - $site_width / 2}]
      foreach stretch $stretches {
        if {[lindex $stretch 0] > $needed} break
        set needed [expr {max($needed, [lindex $stretch 1])}]
      }
      if {$needed < $last} {
        return [list $needed $site_y]
      }
    }
  }
  return {}
}

proc box_gap {x y lx ly ux uy} {
  set gap_x [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
  set gap_y [expr {$y < $ly ? $ly - $y : ($y > $uy ? $y - $uy : 0)}]
  expr {$gap_x + $gap_y}
}

proc grid_point {column line} {
  list [expr {$::grid_x + $column * $::pitch}] [expr {$::grid_y + $line * $::pitch}]
}

# The share of the point's square that rows cover.
proc row_share {column line} {
  global row_spans row_height half pitch
  lassign [grid_point $column $line] gx gy
  set covered 0
  foreach y [array names row_spans] {
    if {$y < $gy - $half || $y + $row_height > $gy + $half} continue
    foreach span $row_spans($y) {
      lassign $span from to
      set overlap [expr {min($to, $gx + $half) - max($from, $gx - $half)}]
      if {$overlap > 0} {
        incr covered [expr {$overlap * $row_height}]
      }
    }
  }
  expr {double($covered) / $pitch / $pitch}
}

# The first layout that fits near the grid point, as layout index, corner and row orientations.
proc island_site {column line limit {layouts ""}} {
  if {$layouts eq ""} {
    set layouts $::layouts
  }
  lassign [grid_point $column $line] gx gy
  for {set index 0} {$index < [llength $layouts]} {incr index} {
    set place [island_place $gx $gy [lindex $layouts $index] $limit]
    if {[llength $place]} {
      return [concat $index $place]
    }
  }
  return {}
}

proc island_box {site} {
  lassign $site index x y
  lassign [lindex $::layouts $index] width rows
  list $x $y [expr {$x + $width}] [expr {$y + [llength $rows] * $::row_height}]
}

array set layout_count {}
array set used {}
proc add_island {column line site} {
  global block row_height spare_prefix islands layouts layout_count used
  lassign $site index x y orients
  lassign [lindex $layouts $index] width rows
  set island [format "%s%02d_%02d" $spare_prefix $column $line]
  set tie_net [odb::dbNet_create $block ${island}_tie_lo]
  $tie_net setSigType SIGNAL
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    place_row $island [lindex $rows $row] $x $row_y [lindex $orients $row] $tie_net
    cut_span $row_y $x [expr {$x + $width}]
  }
  $tie_net setDoNotTouch 1
  incr layout_count([llength $rows])
  set used($column,$line) 1
  lappend islands [concat $island [island_box $site]]
}

# OPEN ROWS
# Grid points whose square is at least half rows get their island first, in two rows.
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    if {[row_share $column $line] < 0.5} continue
    set site [island_site $column $line $half [lrange $layouts 0 0]]
    if {[llength $site]} {
      add_island $column $line $site
    }
  }
}

# CHANNELS AND EDGES
# Rows are swept from the bottom and each from the left, so the first site out of reach has every site below
# and to its left in reach. Of the unused grid points nearby whose island would reach it, the one whose island
# lies farthest up and to the right takes one, in a narrower layout where two rows do not fit.
set reach [expr {int(round($spare_reach * $dbu))}]
while {[llength [set missed [worst_gap $reach]]]} {
  lassign $missed missed_x missed_y
  set best {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      if {[info exists used($column,$line)]} continue
      lassign [grid_point $column $line] gx gy
      if {abs($gx - $missed_x) + abs($gy - $missed_y) > $reach + $pitch} continue
      set site [island_site $column $line $half]
      if {![llength $site]} continue
      set box [island_box $site]
      if {[box_gap $missed_x $missed_y {*}$box] > $reach} continue
      set ahead [expr {[lindex $box 0] - $missed_x + [lindex $box 1] - $missed_y}]
      if {![llength $best] || $ahead > [lindex $best 0]} {
        set best [list $ahead $column $line $site]
      }
    }
  }
  if {![llength $best]} {
    error "spares: the site at ([expr {double($missed_x) / $dbu}], [expr {double($missed_y) / $dbu}]) um lies more than $spare_reach um from every island, and no grid point's island can reach it"
  }
  add_island {*}[lrange $best 1 3]
}

# The farthest any site lies from an island, to within a site.
set low 0
set high $reach
while {$high - $low > $site_width} {
  set middle [expr {($low + $high) / 2}]
  if {[llength [worst_gap $middle]]} {
    set low $middle
  } else {
    set high $middle
  }
}

set area 0
set count 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
}
set record [open $report_dir/spares.txt w]
puts $record "islands [llength $islands]"
puts $record "grid_points [expr {$columns * $lines}]"
puts $record "pitch_um $spare_pitch"
foreach layout $layouts {
  set rows [llength [lindex $layout 1]]
  puts $record [format "islands_of_%d_rows %d width_um %.3f" $rows [expr {[info exists layout_count($rows)] ? $layout_count($rows) : 0}] [expr {double([lindex $layout 0]) / $dbu}]]
}
puts $record "spare_cells $count"
puts $record "spare_area_um2 [format %.2f $area]"
puts $record "farthest_site_um [format %.2f [expr {double($high) / $dbu}]]"
puts $record "reach_um $spare_reach"
foreach island $islands {
  lassign $island name lx ly ux uy
  puts $record [format "%s %.3f %.3f" $name [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
}
close $record
puts "SPARES [llength $islands] islands, $count cells, [format %.1f $area] um2, farthest site [format %.2f [expr {double($high) / $dbu}]] um"
