source $::env(FLOW_DIR)/settings.tcl

# FAST CORNER
# Hold binds at the fast corner, which is loaded alone, as sign-off times it.
define_corners fast
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/$::env(METAL_HOLD_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
read_spef -corner fast $build_dir/$::env(METAL_HOLD_IN).spef

set block [ord::get_db_block]
source $flow_dir/metal_procs.tcl
set start_cells [cell_records]
collect_free_spares

# PATCH ENDS
# The ends that the patch can have moved: pins of used spares, pins on the nets that it routed again, and the
# registers on the clock nets that gained a spare flop.
set patch [open $report_dir/metal_patch.txt]
set patch_nets {}
foreach line [split [read $patch] "\n"] {
  if {[lindex $line 0] eq "nets"} {
    set patch_nets [lrange $line 1 end]
  }
}
close $patch
if {![llength $patch_nets]} {
  error "metal hold: $report_dir/metal_patch.txt lists no nets"
}
# The ends are matched by database object, since the database escapes the brackets in names that the timer
# gives plain.
array set patch_inst {}
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set patch_inst([[$iterm getInst] getName]) 1
  }
}

# The patch end that a timing path ends on, as the database's instance and pin, or nothing for a port.
proc path_end {path} {
  set pin [get_property $path endpoint]
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    return {}
  }
  set inst [$term getInst]
  if {![info exists ::patch_inst([$inst getName])]} {
    return {}
  }
  list $inst [[$term getMTerm] getName]
}

# HOLD
# Each patch end under the margin takes the nearest free spare delay cell on its input, or a spare buffer when
# none is left, in both modes.
global_route -start_incremental
set pads {}
set worst_patch_end {}
foreach mode {func shift} {
  set ::env(MOLOKAI_MODE) $mode
  read_sdc $::env(FLOW_SDC)

  # The worst patch end in the mode, for the record.
  set worst ""
  foreach path [find_timing_paths -path_delay min -slack_max 100 -group_path_count 100000 -endpoint_path_count 1] {
    if {[llength [path_end $path]] && ($worst eq "" || [get_property $path slack] < [lindex $worst 1])} {
      set worst [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  lappend worst_patch_end $mode {*}$worst
  set paths [find_timing_paths -path_delay min -slack_max $routed_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "METAL hold $mode: [llength $paths] ends under $routed_hold_margin ps"
  foreach path $paths {
    set slack [get_property $path slack]
    set pin_name [get_full_name [get_property $path endpoint]]
    set end [path_end $path]
    if {![llength $end]} {
      puts "METAL hold $mode: $pin_name at [format %.1f $slack] ps is no patch end"
      continue
    }
    lassign $end inst pin_term
    if {$::env(METAL_HOLD_LAST)} {
      error "metal hold: $pin_name is at [format %.1f $slack] ps after padding, under $routed_hold_margin ps"
    }
    set iterm [$inst findITerm $pin_term]
    set net [$iterm getNet]
    lassign [inst_centre $inst] x y
    set pad ""
    foreach master [list $spare_delay_cell $spare_buffer] {
      if {[info exists free_spares($master)] && [llength $free_spares($master)]} {
        set pad [claim_spare $master $x $y]
        break
      }
    }
    if {$pad eq ""} {
      error "metal hold: no spare delay cell or buffer is left for $pin_name"
    }
    join_pin $pad A $net
    set pad_net [odb::dbNet_create $block eco_hold_[$pad getName]]
    join_pin $pad Y $pad_net
    join_pin $inst $pin_term $pad_net
    lappend pads [list $pad $pin_name $mode $slack]
    puts "METAL hold $mode: [$pad getName] pads $pin_name ([format %.1f $slack] ps)"
  }
}
set ::env(MOLOKAI_MODE) func
read_sdc $::env(FLOW_SDC)

# ROUTING
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[catch {$net getName} name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
if {[llength $rerouted]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
  check_wiring
}
global_connect
drt::check_drc -output_file $report_dir/final_drc.rpt
check_cells_unchanged $start_cells

# OUTPUT
# The database is written ahead of extraction, which drops the router's patches.
set out $build_dir/$::env(METAL_HOLD_OUT)
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $out.v
if {!$::env(METAL_HOLD_LAST)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out.spef
}

set record [open $report_dir/$::env(METAL_HOLD_OUT)_hold.txt w]
puts $record "hold_pads [llength $pads]"
foreach {mode pin_name slack} $worst_patch_end {
  puts $record [format "worst_patch_end_%s %s %.1f" $mode $pin_name $slack]
}
puts $record "nets_routed_again [llength $rerouted]"
foreach item $pads {
  lassign $item pad pin_name mode slack
  puts $record [format "pad %s %s %s %.1f" [$pad getName] $pin_name $mode $slack]
}
puts $record "nets [lsort $rerouted]"
close $record
