source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)

# LIBRARIES
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { error "scan enable: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# LAYOUT, CONSTRAINTS AND PARASITICS
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {![file exists $spef]} {
  error "scan enable: no parasitics at $spef"
}
read_spef $spef
# The port budgets' reference register is picked as the constraints are read, so they are read again on the
# extracted wires.
read_sdc $::env(FLOW_SDC)

# SE AND CLOCK-GATE ENABLE PINS
# Every input pin that scan_en reaches through buffers and inverters alone, split by the master's kind. An SE
# pin must see scan_en at its own polarity.
set scan_pins {}
set gate_pins {}
set buffers 0
set inverters 0
set frontier [list [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set through [expr {[string match BUF* $master] || [string match HB* $master]}]
      set inverting [string match INV* $master]
      if {[string match ICG* $master] || [string match SDF* $master]} {
        if {$inverted} {
          error "scan enable: $pin sees scan_en inverted"
        }
        if {[string match ICG* $master]} { lappend gate_pins $pin } else { lappend scan_pins $pin }
      } elseif {$through || $inverting} {
        if {$inverting} { incr inverters } else { incr buffers }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend next [list [$output getNet] [expr {$inverted ^ $inverting}]] }
        }
      } else {
        error "scan enable: $pin ($master) is neither a buffer, an inverter, a scan flop nor a clock gate"
      }
    }
  }
  set frontier $next
}
puts "SCAN ENABLE tree: $buffers buffers, $inverters inverters, [llength $scan_pins] scan-flop SE pins, [llength $gate_pins] clock-gate SE pins"
if {![llength $scan_pins] || ![llength $gate_pins]} {
  error "scan enable: no SE pin found"
}

# ARRIVALS AND SLACK
# Latest arrival and worst setup and hold slack at each kind of pin, in ps. Arrivals count from the clock's
# ideal edge, so they include the input budget and the mean clock arrival that the budget counts from.
proc worst {pins} {
  set latest -1e9
  set latest_pin ""
  set setup 1e9
  set hold 1e9
  foreach name $pins {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $latest $latest_pin $setup $hold
}

foreach {kind pins} [list scan_flop $scan_pins clock_gate $gate_pins] {
  lassign [worst $pins] latest latest_pin setup hold
  puts [format "SCAN ENABLE %s %s: latest arrival %.1f ps at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $corner $kind $latest $latest_pin $setup $hold]
}
report_checks -path_delay max -through [get_ports scan_en] -format full_clock_expanded -digits 1 > $::env(CHECK_OUT)/${corner}_setup.rpt
report_checks -path_delay min -through [get_ports scan_en] -format full_clock_expanded -digits 1 > $::env(CHECK_OUT)/${corner}_hold.rpt
