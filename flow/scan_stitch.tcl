# SCAN STITCH
# Chains follow a serpentine through horizontal bands of the placed flops. Core clock flops fill
# chains 0 to 14 and ring clock flops chain 15 alone, so no chain crosses a clock domain.
set block [ord::get_db_block]
set db [ord::get_db]
source $flow_dir/scan_procs.tcl

lassign [scan_domains] core_flops ring_flops

proc serpentine {flops bands} {
  set dbu [[ord::get_db_block] getDefUnits]
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set synchronizers 0
foreach inst [concat $core_flops $ring_flops] {
  incr synchronizers [is_first_sync_stage $inst]
}
puts "SCAN $synchronizers flops sample another clock or a reset pin"

set core_chain_count [expr {$scan_chain_count - 1}]
set chains [split_even [serpentine $core_flops [expr {2 * $core_chain_count}]] $core_chain_count]
lappend chains [serpentine $ring_flops 2]
if {$ring_chain != [llength $chains] - 1} {
  error "scan stitch: the ring clock chain must be the last one"
}

# The scan outputs are tied low in the netlist, maybe behind port buffers. The pin that reads the
# tie is moved to the chain's end, and the tie cell goes once nothing reads it.
proc drive_scan_out {port_name chain_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set reader ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set reader [[$driver getInst] findITerm A]
    set net [$reader getNet]
  }
  if {$reader eq ""} {
    $bterm disconnect
    $bterm connect $chain_net
  } else {
    $reader disconnect
    $reader connect $chain_net
  }
  if {$net ne "NULL" && $net ne $chain_net} {
    set readers 0
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0} {
      if {$tie ne ""} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
}

set inverter_master [$db findMaster $scan_inverter]
set report [open $report_dir/scan_chains.txt w]
puts $report "# chain position instance clock qn_against_scan_in"
set chain_index 0
set moved 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan stitch: chain $chain_index is empty"
  }

  # No chain may end on a synchronizer's first stage: the last other flop takes the end.
  if {[is_first_sync_stage [lindex $chain end]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![is_first_sync_stage [lindex $chain $k]]} {
        set last [lindex $chain $k]
        set chain [concat [lreplace $chain $k $k] [list $last]]
        incr moved
        break
      }
    }
    if {[is_first_sync_stage [lindex $chain end]]} {
      error "scan stitch: chain $chain_index holds only synchronizer first stages"
    }
  }

  set previous [port_net "$scan_in_port\[$chain_index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set polarity [expr {$position % 2 == 0 ? "inverted" : "true"}]
    puts $report "$chain_index $position [$inst getName] [expr {$domain($inst) eq "ring" ? $ring_clock : $core_clock}] $polarity"
    incr position
  }

  # Each flop inverts, so a chain of odd length gets an inverter before its scan output.
  if {[llength $chain] % 2 == 1} {
    set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$chain_index"]
    lassign [[lindex $chain end] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_inverted_$chain_index"]
    [$inverter findITerm Y] connect $previous
  }
  drive_scan_out "$scan_out_port\[$chain_index\]" $previous
  puts "SCAN chain $chain_index: [llength $chain] flops, [expr {[llength $chain] % 2 ? "inverter added" : "even"}]"
  incr chain_index
}
close $report
puts "SCAN $chain_index chains, $moved chain ends moved off synchronizer first stages"
