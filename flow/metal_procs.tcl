# Every cell of the start layout, fill included, by name with its master, place and orientation.
proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $records
}

# A metal-only change adds, removes, moves and resizes nothing.
proc check_cells_unchanged {start} {
  set block [ord::get_db_block]
  set changed {}
  foreach {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $record} {
      lappend changed "$name changed"
    }
  }
  set added [expr {[llength [$block getInsts]] - [llength $start] / 2}]
  if {$added != 0} {
    lappend changed "$added cells added"
  }
  if {[llength $changed]} {
    error "metal eco: cells changed: [lrange $changed 0 9]"
  }
  puts "METAL cells unchanged: [expr {[llength $start] / 2}]"
}

# A spare is free while each of its inputs is on its island's tie net and its output drives nothing.
proc tie_net_of {inst} {
  regsub {_[a-z]+[0-9]*$} [$inst getName] {_tie_lo} name
  [ord::get_db_block] findNet $name
}

proc is_free {inst} {
  set tie [tie_net_of $inst]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc collect_free_spares {} {
  global free_spares spare_prefix
  array unset free_spares
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name] || [string match *_tie $name]} continue
    if {[is_free $inst]} {
      lappend free_spares([[$inst getMaster] getName]) $inst
    }
  }
  foreach master [lsort [array names free_spares]] {
    puts "METAL free spares $master [llength $free_spares($master)]"
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The free spare of a master nearest a point, which is then taken.
set used_spares {}
proc claim_spare {master x y} {
  if {![info exists ::free_spares($master)] || ![llength $::free_spares($master)]} {
    error "metal eco: no free spare $master is left"
  }
  set best ""
  set best_gap 0
  foreach inst $::free_spares($master) {
    lassign [inst_centre $inst] spare_x spare_y
    set gap [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  $best setDoNotTouch 0
  set index [lsearch -exact $::free_spares($master) $best]
  set ::free_spares($master) [lreplace $::free_spares($master) $index $index]
  lappend ::used_spares $best
  return $best
}

# A spare's pin comes off the tie net before it joins a net of the logic.
set touched_nets {}
proc touch {net} {
  lappend ::touched_nets $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    touch $old
  }
  $iterm connect $net
  touch $net
}

