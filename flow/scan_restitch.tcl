# SCAN RESTITCH
# The placement stitch knows no clock tree, so neighbours on a chain often hang on different leaf buffers,
# and each scan input then pays the early and late derates on most of the insertion. Once the tree stands,
# every chain is laid again along a walk of the tree: the flops of one leaf buffer follow each other, and the
# walk passes to the nearest group below the same parent before it climbs. Chains 0 to 14 share the core
# clock's walk in equal pieces and chain 15 takes the ring clock's.
set block [ord::get_db_block]
set db [ord::get_db]
source $flow_dir/scan_procs.tcl

lassign [scan_domains] core_flops ring_flops
set scan_flops [concat $core_flops $ring_flops]

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

proc clock_leaf {inst} {
  set driver [odb::dbNet_getFirstOutput [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Leaves, changes of leaf along the chain and scan wire length of each chain, the wire counted pin to pin
# from QN to SI.
proc chain_figures {chains} {
  set dbu [[ord::get_db_block] getDefUnits]
  set figures {}
  foreach chain $chains {
    set leaves {}
    set changes 0
    set length 0
    set previous ""
    foreach inst $chain {
      set leaf [clock_leaf $inst]
      dict set leaves $leaf 1
      if {$previous ne ""} {
        incr length [manhattan [pin_xy $previous QN] [pin_xy $inst SI]]
        if {$leaf ne [clock_leaf $previous]} {
          incr changes
        }
      }
      set previous $inst
    }
    lappend figures [list [llength $chain] [dict size $leaves] $changes [expr {double($length) / $dbu}]]
  }
  return $figures
}

# PRESENT CHAINS
# Traced from each scan input through the flops' QN and any repeaters on the scan nets.
proc next_on_chain {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier here]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF[HL]x} $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set old_chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain {}
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  while {1} {
    set next [next_on_chain $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan restitch: chain $index branches after [llength $chain] flops"
    }
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend old_chains $chain
}

# TREE WALK
# Orders the flops below a clock net. At each net, its own flops and the subtrees of its buffers and gates
# are visited nearest first from where the walk stands, and a subtree is finished before the next is begun.
proc clock_children {net} {
  global domain
  set flops {}
  set subtrees {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[info exists domain($inst)] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend subtrees [$output getNet]
        }
      }
    }
  }
  return [list $flops $subtrees]
}

proc subtree_flops {net} {
  lassign [clock_children $net] flops subtrees
  foreach subtree $subtrees {
    set flops [concat $flops [subtree_flops $subtree]]
  }
  return $flops
}

proc centre {flops} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set count [llength $flops]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc walk_tree {net position_name} {
  upvar $position_name position
  lassign [clock_children $net] flops subtrees
  set items {}
  foreach inst $flops {
    lappend items [list flop $inst [$inst getLocation]]
  }
  foreach subtree $subtrees {
    set below [subtree_flops $subtree]
    if {[llength $below] > 0} {
      lappend items [list tree $subtree [centre $below]]
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_gap ""
    for {set i 0} {$i < [llength $items]} {incr i} {
      set gap [manhattan $position [lindex $items $i 2]]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $i
        set best_gap $gap
      }
    }
    lassign [lindex $items $best] kind object place
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set position [$object getLocation]
    } else {
      set order [concat $order [walk_tree $object position]]
    }
  }
  return $order
}

proc clock_walk {port_name start flops} {
  set position $start
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set order [walk_tree $net position]
  if {[lsort $order] ne [lsort $flops]} {
    error "scan restitch: the walk of $port_name reaches [llength $order] flops, the clock has [llength $flops]"
  }
  return $order
}

proc port_xy {port_name} {
  lassign [[[ord::get_db_block] findBTerm $port_name] getFirstPinLocation] found x y
  return [list $x $y]
}

set core_walk [clock_walk $core_clock [port_xy "$scan_in_port\[0\]"] $core_flops]
set ring_walk [clock_walk $ring_clock [port_xy "$scan_in_port\[$ring_chain\]"] $ring_flops]
set chains [split_even $core_walk [expr {$scan_chain_count - 1}]]
lappend chains $ring_walk
if {$ring_chain != [llength $chains] - 1} {
  error "scan restitch: the ring clock chain must be the last one"
}

# No chain may end on a synchronizer's first stage: the last other flop takes the end.
set moved 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  if {[is_first_sync_stage [lindex $chain end]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![is_first_sync_stage [lindex $chain $k]]} {
        set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
        incr moved
        break
      }
    }
    if {[is_first_sync_stage [lindex $chain end]]} {
      error "scan restitch: chain $index holds only synchronizer first stages"
    }
    lset chains $index $chain
  }
}

# CHAIN ENDS
# The scan input's port buffer stays and feeds the new first flop. At the scan output, the pin that reads
# the old chain's end (the port buffer's input, or the port) is kept for the new end.
proc chain_start {index} {
  global scan_in_port
  set net [[[ord::get_db_block] findBTerm "$scan_in_port\[$index\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [list [[$inst findITerm Y] getNet] $inst]
    }
  }
  return [list $net ""]
}

proc chain_end_reader {index} {
  global scan_out_port
  set bterm [[ord::get_db_block] findBTerm "$scan_out_port\[$index\]"]
  set net [$bterm getNet]
  set reader $bterm
  while {1} {
    set driver [odb::dbNet_getFirstOutput $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    # A buffer whose input net also feeds logic is not the scan output's own: repair may have put the old
    # chain's last flop and some of its loads behind it, and moving its input would move those loads too.
    set input [[[$driver getInst] findITerm A] getNet]
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} {
      break
    }
    set reader [[$driver getInst] findITerm A]
    set net $input
  }
  return $reader
}

set starts {}
set readers {}
set kept {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lassign [chain_start $index] net buffer
  lappend starts $net
  if {$buffer ne ""} {
    lappend kept $buffer
  }
  set reader [chain_end_reader $index]
  lappend readers $reader
  if {[string match *dbITerm* $reader]} {
    lappend kept [$reader getInst]
  }
}

# OLD STITCH
# Every SI pin and scan output reader comes off, and the repeaters that only served the old scan nets go.
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
foreach reader $readers {
  $reader disconnect
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || $inst in $kept
        || [string match $spare_prefix* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [has_loads $output]} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
    set sweeping 1
  }
}

# NEW STITCH
set inverter_master [$db findMaster $scan_inverter]
set inverters 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set previous [lindex $starts $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Each flop inverts, so a chain of odd length gets an inverter before its scan output.
  if {[llength $chain] % 2 == 1} {
    set name "scan_out_inverter_$index"
    if {[$block findInst $name] ne "NULL"} {
      error "scan restitch: $name still drives a scan output"
    }
    set inverter [odb::dbInst_create $block $inverter_master $name]
    $inverter setLocation {*}[[lindex $chain end] getLocation]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_inverted_$index"]
    [$inverter findITerm Y] connect $previous
    incr inverters
  }
  [lindex $readers $index] connect $previous
}

# REPORT
set before [chain_figures $old_chains]
set after [chain_figures $chains]
set report [open $report_dir/scan_restitch.txt w]
puts $report "# chain clock flops leaves_before leaves_after leaf_changes_before leaf_changes_after si_wire_um_before si_wire_um_after"
set totals {0 0 0 0 0 0}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $before $index] flops_before leaves_before changes_before length_before
  lassign [lindex $after $index] flops leaves changes length
  set clock [expr {$index == $ring_chain ? $ring_clock : $core_clock}]
  set line [format "%d %s %d %d %d %d %d %.1f %.1f" $index $clock $flops $leaves_before $leaves \
    $changes_before $changes $length_before $length]
  puts $report $line
  puts "SCAN RESTITCH chain $line"
  set row [list $leaves_before $leaves $changes_before $changes $length_before $length]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
close $report
puts [format "SCAN RESTITCH leaves %d before, %d after; leaf changes %d before, %d after; SI wire %.0f um before, %.0f um after" {*}$totals]
puts "SCAN RESTITCH $removed old scan repeaters removed, $inverters output inverters, $moved chain ends moved off synchronizer first stages"
