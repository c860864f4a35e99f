source $::env(FLOW_DIR)/settings.tcl

set layout $::env(HOLD_MARGIN_DB)
set stage $::env(HOLD_MARGIN_STAGE)
set out_dir $::env(HOLD_MARGIN_DIR)
if {$stage ni {route global_route}} {
  error "hold margin: unknown stage '$stage' (route or global_route)"
}

# FAST CORNER
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# HOLD ENDPOINTS
set endpoints {}
foreach pin [all_registers -data_pins] {
  dict set endpoints [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        set pin [sta::db_to_sta_pin $iterm]
        dict set endpoints [get_full_name $pin] $pin
      }
    }
  }
}
foreach port [all_outputs] {
  dict set endpoints [get_full_name $port] $port
}

# WORST HOLD PATHS
# One search returns the worst early path of every endpoint. Each slack is held against the endpoint's own
# slack, so that an endpoint that the search missed cannot pass for untimed.
proc clock_arrival_min {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

proc hold_paths {endpoints} {
  set paths {}
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $endpoints $name] || ([dict exists $paths $name] && [dict get $paths $name slack] <= $slack)} {
      continue
    }

    # The pins run from the endpoint back to the clock source, so a register's clock pin follows its output.
    set start [get_property $path_end startpoint]
    if {[sta::Pin_is_top_level_port $start]} {
      set launch [clock_arrival_min $start]
    } else {
      set pins [[$path_end path] pins]
      set launch [clock_arrival_min [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]]
    }
    dict set paths $name [dict create slack $slack launch $launch arrival [get_property $path_end arrival] \
      required [get_property $path_end required] start $start]
  }

  dict for {name pin} $endpoints {
    set slack [get_property $pin slack_min]
    if {[dict exists $paths $name]} {
      if {abs($slack - [dict get $paths $name slack]) > 0.01} {
        error "hold margin: $name has slack $slack but its worst path [dict get $paths $name slack]"
      }
    } elseif {$slack ne "INF"} {
      error "hold margin: no path found to $name, whose slack is $slack"
    }
  }
  return $paths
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

proc endpoint_class {pin start} {
  global macro_groups macro_pin_kinds
  if {[sta::object_type $pin] eq "Port"} {
    return output_port
  }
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
    return "sram_${group}_$kind"
  } elseif {$port eq "SI"} {
    return scan_in
  } elseif {$port eq "SE"} {
    return scan_enable
  } elseif {[sta::Pin_is_top_level_port $start]} {
    return port_register
  } elseif {[regexp {^ICG} [$master getName]]} {
    return clock_gate
  }
  return other_register
}

# PARASITICS CHECK
# A net that the parasitics leave out is timed with no wire at all, so every driver left out must have no load.
proc check_annotation {source} {
  global block
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set names {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    }
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
      }
    }
    if {$loads > 0} {
      error "hold margin: $source leaves out $name, which drives $loads loads"
    }
    lappend names $name
  }
  puts "HOLD MARGIN $source leaves out [llength $names] drivers without load"
  return [llength $names]
}

# TABLES
proc write_table {path header rows} {
  set file [open $path w]
  puts $file $header
  foreach row $rows {
    puts $file $row
  }
  close $file
}

if {$stage eq "route"} {
  # ROUTED EXTRACTION
  # The extraction is timed first, in a design that has no parasitics yet, so that a net the file lacks shows
  # up as left out rather than keeping an estimate.
  set spef $::env(HOLD_MARGIN_SPEF)
  if {![file exists $spef]} {
    error "hold margin: no routed SPEF ($spef)"
  }
  read_spef $spef
  set left_out [check_annotation extraction]
  set routed [hold_paths $endpoints]
  report_worst_slack -min

  # CLOCK TREE ESTIMATE
  # As the clock tree stage prices the wires: the platform's values with the clock priced as its own layer.
  # The estimate replaces the extraction on every net that it times.
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set estimate [hold_paths $endpoints]
  report_worst_slack -min

  # TABLE
  set rows {}
  set untimed 0
  dict for {name pin} $endpoints {
    if {![dict exists $routed $name] || ![dict exists $estimate $name]} {
      if {[dict exists $routed $name] || [dict exists $estimate $name]} {
        error "hold margin: $name is timed under one set of parasitics only"
      }
      incr untimed
      continue
    }
    set class [endpoint_class $pin [dict get $routed $name start]]
    set row [list $name $class]
    foreach field {slack launch arrival required} {
      foreach paths [list $estimate $routed] {
        lappend row [format %.2f [dict get $paths $name $field]]
      }
    }
    lappend rows [join $row " "]
  }
  write_table $out_dir/endpoints.txt \
    "# endpoint class slack_estimate slack_routed launch_estimate launch_routed arrival_estimate arrival_routed\
 required_estimate required_routed" $rows
  puts "HOLD MARGIN [llength $rows] timed endpoints, $untimed untimed in mode $::env(MOLOKAI_MODE), $left_out\
 drivers without load left out by $spef"
} else {
  # GLOBAL ROUTE ESTIMATE
  # As the global route stage prices the wires, from the routes that the database keeps.
  estimate_parasitics -global_routing
  check_annotation "global route estimate"
  set global [hold_paths $endpoints]
  report_worst_slack -min
  set rows {}
  dict for {name record} $global {
    lappend rows [format "%s %.2f" $name [dict get $record slack]]
  }
  write_table $out_dir/global_route.txt "# endpoint slack_global" $rows
  puts "HOLD MARGIN [llength $rows] timed endpoints from the global routes of $layout"
}
