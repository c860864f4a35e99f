source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(MOLOKAI_MODE)
set layout $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set clock $core_clock
set insertion_limit $::env(INSERTION_MAX_PS)
set skew_limit $::env(SKEW_MAX_PS)
set failures {}

# LIBRARIES
# The SRAM views are typical only, so both corners read the same ones.
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { error "clock tree: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# LAYOUT
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}

# CONSTRAINTS
# Every clock-path slew limit that the constraints set is noted on its way to the timer.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_slew_limits [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# PARASITICS
# A SPEF file given is read. Otherwise a routed layout is extracted here, and a placed one can only be estimated.
set clock_net [[[ord::get_db_block] findBTerm $clock] getNet]
if {$spef ne ""} {
  read_spef $spef
  puts "CLOCK parasitics read from $spef"
} elseif {[$clock_net getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(FLOW_BUILD)/$corner.spef
  read_spef $::env(FLOW_BUILD)/$corner.spef
  read_sdc $::env(FLOW_SDC)
  puts "CLOCK parasitics extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  puts "CLOCK parasitics estimated from placement, not extracted"
}

# TREE
# Without a tree the port drives the registers itself, and the figures below would mean nothing.
set direct 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
  if {[get_property $pin is_register_clock]} {
    incr direct
  }
}
if {$direct > 0} {
  lappend failures "no clock tree: port $clock drives $direct register clock pins directly"
}

# SPARE CELLS
# A spare is free while every input is on its island's tie net and its output drives nothing, and the island's
# tie cell while its net feeds free spares alone. Free spares are left out of the figures below.
proc free_spares {block} {
  set free {}
  set ties {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z]+[0-9]*)$} [$inst getName] -> island kind]} {
      continue
    }
    if {$kind eq "tie"} {
      lappend ties $inst $island
      continue
    }
    set idle 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set idle [expr {$idle && $net ne "NULL" && [$net getName] eq "${island}_tie_lo"}]
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set idle [expr {$idle && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
      }
    }
    if {$idle} {
      dict set free [$inst getName] $island
    }
  }
  foreach {inst island} $ties {
    set idle 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${island}_tie_lo" || [llength [$net getBTerms]] > 0} {
        set idle 0
        continue
      }
      foreach reader [$net getITerms] {
        set owner [[$reader getInst] getName]
        if {$reader ne $iterm && !([dict exists $free $owner] && [dict get $free $owner] eq $island)} {
          set idle 0
        }
      }
    }
    if {$idle} {
      dict set free [$inst getName] $island
    }
  }
  return $free
}

set block [ord::get_db_block]
set free [free_spares $block]
set free_flops 0
dict for {name island} $free {
  if {[regexp {^SDF} [[[$block findInst $name] getMaster] getName]]} {
    incr free_flops
  }
}

# INSERTION AND SKEW
# Late rising arrivals at the slow corner, with the constraints' derates, at every flop and SRAM clock pin.
set sinks {}
set used_flops 0
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set owner [get_full_name [get_property $pin instance]]
  if {[dict exists $free $owner]} {
    continue
  }
  if {[string match spare_* $owner]} {
    incr used_flops
  }
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  error "clock tree: no register clock pins on $clock"
}
puts "CLOCK spares: $free_flops free spare flops on their tie nets, not sinks; $used_flops used spare flops among the sinks"
set arrivals [open $::env(FLOW_BUILD)/arrivals_${corner}_$mode.txt w]
puts $arrivals "# pin kind arrival_ps"
foreach kind {register sram} {
  set count($kind) 0
  set earliest($kind) 1e30
  set latest($kind) -1e30
}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock tree: no arrival at [get_full_name $pin] ($arrival)"
  }
  set kind [expr {[[sta::sta_to_db_inst [get_property $pin instance]] isBlock] ? "sram" : "register"}]
  puts $arrivals "[get_full_name $pin] $kind [format %.1f $arrival]"
  incr count($kind)
  if {$arrival < $earliest($kind)} {
    set earliest($kind) $arrival
    set first($kind) [get_full_name $pin]
  }
  if {$arrival > $latest($kind)} {
    set latest($kind) $arrival
    set last($kind) [get_full_name $pin]
  }
}
close $arrivals
foreach kind {register sram} {
  if {$count($kind) == 0} {
    error "clock tree: no $kind clock pins on $clock"
  }
  puts [format "CLOCK %s %s: %d %s pins, arrival %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
    $clock $corner $count($kind) $kind $earliest($kind) $latest($kind) \
    [expr {$latest($kind) - $earliest($kind)}] $first($kind) $last($kind)]
}

# SRAM clock pins hang on the register tree, so they count in both figures.
set insertion [expr {max($latest(register), $latest(sram))}]
set skew [expr {$insertion - min($earliest(register), $earliest(sram))}]
if {$corner eq "slow" && $mode eq "func"} {
  puts [format "CLOCK insertion %.1f ps, limit %s ps" $insertion $insertion_limit]
  puts [format "CLOCK skew %.1f ps, limit %s ps" $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %s ps" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
  }
} else {
  puts "CLOCK insertion and skew are judged at the slow corner in func mode only"
}

# CLOCK-PATH SLEW
if {[llength $clock_slew_limits] == 0} {
  puts "CLOCK the constraints set no clock-path slew limit, so clock slew is not measured"
} else {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
  # Every pin that a clock reaches: tree buffers, clock gates and the registers' clock pins.
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend pins $pin
    }
  }
  set worst 0.0
  set over 0
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  puts [format "CLOCK slew %s %s: %d clock pins, worst %.1f ps at %s, limit %s ps, %d over" \
    $corner $mode [llength $pins] $worst $worst_pin $slew_limit $over]
  if {$over > 0} {
    lappend failures "$over clock pins over the slew limit of $slew_limit ps at the $corner corner in $mode mode"
  }
}

# RESULT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "clock tree: [llength $failures] misses"
}
puts "CLOCK PASS $corner $mode"
