source $::env(FLOW_DIR)/settings.tcl

set layout $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set out_dir $::env(HOLD_DIR)

# FAST CORNER
foreach lib $fast_libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$spef eq "" || ![file exists $spef]} {
  error "hold cells: no fast-corner SPEF ($spef)"
}
read_spef $spef
# The port budgets' reference register is picked as the constraints are read, so they are read again on the
# extracted wires.
read_sdc $::env(FLOW_SDC)

# HOLD CELLS
# Hold repair names every cell that it inserts hold<N>.
set block [ord::get_db_block]
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_insts $inst
  }
}
if {[llength $hold_insts] == 0} {
  error "hold cells: no instance named hold<N> in $layout"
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

set free [free_spares $block]
set free_pins {}
set free_flops 0
dict for {name island} $free {
  set inst [$block findInst $name]
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr free_flops
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set free_pins [get_full_name [sta::db_to_sta_pin $iterm]] 1
    }
  }
}
set used_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $free [$inst getName]]} {
    incr used_spares
  }
}

# FORWARD TRACE
# A hold cell is followed through buffers, inverters and other hold cells to the pins that end a timing path.
# Where it reaches other logic, the timer's fanout cone of that pin gives the endpoints.
proc is_repeater {master} {
  regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]
}

proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc trace_endpoints {inst} {
  set endpoints {}
  set through_logic 0
  set pending [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [get_ports [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_sequential $master]} {
        lappend endpoints [sta::db_to_sta_pin $iterm]
      } elseif {[is_repeater $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set through_logic 1
        foreach pin [get_fanout -from [sta::db_to_sta_pin $iterm] -endpoints_only] {
          lappend endpoints $pin
        }
      }
    }
  }
  return [list [lsort -unique $endpoints] $through_logic]
}

# ENDPOINT CLASSES
# SRAM inputs by macro group and pin kind, then scan pins, then by where the worst hold path starts.
set macro_groups {
  protection {^u_protection[./]}
  repair_epoch0 {^u_repair[./]u_repair_epoch0}
  repair_epoch1 {^u_repair[./]u_repair_epoch1}
  adjacency {^u_adjacency[./]}
}
set macro_pin_kinds {
  address {^addr_in}
  write_data {^wd_in}
  write_mask {^(wmask|wm_in|ben|be_in|bwe)}
  control {^(ce_in|we_in|csb|web)}
}

proc clock_arrival_min {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

proc endpoint_record {pin} {
  global macro_groups macro_pin_kinds
  set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path_end eq ""} {
    return [list class untimed slack {} margin {} launch {} capture {} crpr {} start - cells 0]
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  set capture [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e12}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]

  # The launch clock arrives at the clock pin that follows the start pin on the path; an input port is
  # launched at its reference pin's arrival, which the port's own arrival carries.
  set start [get_property $path_end startpoint]
  set start_port [sta::Pin_is_top_level_port $start]
  if {$start_port} {
    set launch [clock_arrival_min $start]
  } else {
    set pins [[$path_end path] pins]
    set index [lsearch -exact [lmap item $pins {get_full_name $item}] [get_full_name $start]]
    set launch [clock_arrival_min [lindex $pins [expr {$index + 1}]]]
  }

  if {[sta::object_type $pin] eq "Port" || [sta::Pin_is_top_level_port $pin]} {
    set class output_port
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set port [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set group other_macro
      dict for {key pattern} $macro_groups {
        if {[regexp $pattern [$inst getName]]} {
          set group $key
        }
      }
      set kind other_pin
      dict for {key pattern} $macro_pin_kinds {
        if {[regexp $pattern $port]} {
          set kind $key
        }
      }
      set class "sram_${group}_$kind"
    } elseif {$port eq "SI"} {
      set class scan_in
    } elseif {$port eq "SE"} {
      set class scan_enable
    } elseif {$start_port} {
      set class port_register
    } elseif {[regexp {^ICG} [$master getName]]} {
      set class clock_gate
    } else {
      set class other_register
    }
  }
  return [list class $class slack $slack margin $margin launch $launch capture $capture crpr $crpr \
    start [get_full_name $start] cells 0]
}

# CELLS BY ENDPOINT
# A cell that feeds endpoints of several classes is counted once, in the class of its endpoint with the
# least hold slack, since that endpoint is the one the repair padded.
set records {}
set cell_class {}
set class_delay {}
set shared 0
set via_logic 0
set unreached {}
set cell_file [open $out_dir/cells.txt w]
puts $cell_file "# cell master class endpoints worst_endpoint worst_slack_ps delay_ps"
foreach inst $hold_insts {
  lassign [trace_endpoints $inst] endpoints through_logic
  if {[llength $endpoints] == 0} {
    lappend unreached [$inst getName]
    continue
  }
  incr via_logic $through_logic
  set worst ""
  set classes {}
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if {![dict exists $records $name]} {
      dict set records $name [endpoint_record $pin]
    }
    set record [dict get $records $name]
    dict incr record cells
    dict set records $name $record
    lappend classes [dict get $record class]
    set slack [dict get $record slack]
    if {$slack ne "" && ($worst eq "" || $slack < $worst_slack)} {
      set worst $name
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    set worst [get_full_name [lindex $endpoints 0]]
    set worst_slack ""
  }
  set class [dict get $records $worst class]
  if {[llength [lsort -unique $classes]] > 1} {
    incr shared
  }
  dict lappend cell_class $class [$inst getName]
  set input [sta::db_to_sta_pin [$inst findITerm A]]
  set output [sta::db_to_sta_pin [$inst findITerm Y]]
  set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  dict lappend class_delay $class $delay
  puts $cell_file [format "%s %s %s %d %s %s %.1f" [$inst getName] [[$inst getMaster] getName] $class \
    [llength $endpoints] $worst [expr {$worst_slack eq "" ? "-" : [format %.1f $worst_slack]}] $delay]
}
close $cell_file

if {[llength $unreached] > 0} {
  error "hold cells: [llength $unreached] cells reach no timing endpoint (first [lindex $unreached 0])"
}

# EVERY ENDPOINT
# The endpoints without a hold cell give each class its full count and its worst slack.
set gate_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend gate_pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
}
set untimed 0
set spare_ends 0
foreach pin [concat [all_registers -data_pins] $gate_pins [all_outputs]] {
  set name [get_full_name $pin]
  if {[dict exists $free_pins $name]} {
    incr spare_ends
    continue
  }
  if {![dict exists $records $name]} {
    set record [endpoint_record $pin]
    if {[dict get $record class] eq "untimed"} {
      incr untimed
      continue
    }
    dict set records $name $record
  }
}

# ENDPOINT LIST
set endpoint_file [open $out_dir/endpoints.txt w]
puts $endpoint_file "# endpoint class cells slack_ps hold_ps launch_ps capture_ps crpr_ps startpoint"
dict for {name record} $records {
  if {[dict get $record class] eq "untimed"} {
    continue
  }
  dict with record {
    puts $endpoint_file [format "%s %s %d %.1f %.1f %.1f %.1f %.1f %s" $name $class $cells $slack $margin \
      $launch $capture $crpr $start]
  }
}
close $endpoint_file

# SUMMARY
proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {- - - -}
  }
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values] $count
}

set class_order {}
foreach group [dict keys $macro_groups] {
  foreach kind [dict keys $macro_pin_kinds] {
    lappend class_order sram_${group}_$kind
  }
}
lappend class_order port_register scan_in scan_enable clock_gate other_register output_port
foreach class [lsort -unique [lmap {name record} $records {dict get $record class}]] {
  if {$class ni $class_order} {
    lappend class_order $class
  }
}

set summary [open $out_dir/summary.txt w]
set header [format "%-30s %5s %5s %5s %5s %5s %5s %6s %6s %6s %6s %5s %5s %6s %6s" class cells pad all \
  hold_min hold_avg hold_max launch_avg launch_max capt_avg capt_max crpr cell worst_pad worst_all]
puts $summary "HOLD corner fast, mode $::env(MOLOKAI_MODE), layout $layout, parasitics $spef"
puts $summary "HOLD times in ps. hold is the library requirement at the endpoint, launch (early) and capture (late) the"
puts $summary "HOLD clock arrivals of each endpoint's worst hold path, crpr its pessimism credit, cell the mean hold cell delay."
puts $summary "HOLD pad counts the endpoints that a hold cell feeds and all every endpoint of the class; the requirement,"
puts $summary "HOLD arrivals and worst_pad are over the padded endpoints, worst_all over all of them"
puts $summary $header
set total_cells 0
set total_ends 0
set total_all 0
foreach class $class_order {
  set cells 0
  if {[dict exists $cell_class $class]} {
    set cells [llength [dict get $cell_class $class]]
  }
  set slacks {}
  set margins {}
  set launches {}
  set captures {}
  set crprs {}
  set all_slacks {}
  dict for {name record} $records {
    if {[dict get $record class] ne $class || [dict get $record slack] eq ""} {
      continue
    }
    lappend all_slacks [dict get $record slack]
    if {[dict get $record cells] > 0} {
      lappend slacks [dict get $record slack]
      lappend margins [dict get $record margin]
      lappend launches [dict get $record launch]
      lappend captures [dict get $record capture]
      lappend crprs [dict get $record crpr]
    }
  }
  set ends [llength $slacks]
  set all_ends [llength $all_slacks]
  lassign [stats $all_slacks] worst_all
  if {$ends == 0} {
    if {$cells > 0} {
      set note "(no timed endpoint)"
    } elseif {$all_ends == 0} {
      set note "(no such endpoint)"
    } else {
      set note "(none padded, worst slack [format %.1f $worst_all])"
    }
    puts $summary [format "%-30s %5d %5d %5d   %s" $class $cells 0 $all_ends $note]
    incr total_cells $cells
    incr total_all $all_ends
    continue
  }
  lassign [stats $margins] hold_min hold_avg hold_max
  lassign [stats $launches] - launch_avg launch_max
  lassign [stats $captures] - capture_avg capture_max
  lassign [stats $slacks] worst_slack
  lassign [stats $crprs] - crpr_avg
  set delay_avg 0.0
  if {[dict exists $class_delay $class]} {
    lassign [stats [dict get $class_delay $class]] - delay_avg
  }
  puts $summary [format "%-30s %5d %5d %5d %5.1f %5.1f %5.1f %6.1f %6.1f %6.1f %6.1f %5.1f %5.1f %6.1f %6.1f" $class \
    $cells $ends $all_ends $hold_min $hold_avg $hold_max $launch_avg $launch_max $capture_avg $capture_max $crpr_avg \
    $delay_avg $worst_slack $worst_all]
  incr total_cells $cells
  incr total_ends $ends
  incr total_all $all_ends
}
puts $summary [format "%-30s %5d %5d %5d" total $total_cells $total_ends $total_all]
puts $summary "HOLD $untimed endpoints are not timed for hold in this mode and are left out"
puts $summary "HOLD $shared cells feed endpoints of more than one class; each counts once, in the class of its worst endpoint"
puts $summary "HOLD $via_logic cells reach their endpoints through other logic, traced by the timer's fanout cone"
puts $summary "HOLD [dict size $free] free spare cells ($free_flops flops, $spare_ends register inputs) are left out;\
  $used_spares used spares count as design cells"
close $summary

if {$total_cells != [llength $hold_insts]} {
  error "hold cells: $total_cells classified of [llength $hold_insts]"
}
set summary [open $out_dir/summary.txt]
puts [read $summary]
close $summary
