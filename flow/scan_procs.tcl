# Scan flops of each clock, with the global array domain set to core or ring for each.
proc scan_domains {} {
  global core_clock ring_clock domain
  set core_flops [scan_flops_of_clock $core_clock]
  set ring_flops [scan_flops_of_clock $ring_clock]
  array unset domain
  foreach inst $core_flops {
    set domain($inst) core
  }
  foreach inst $ring_flops {
    if {[info exists domain($inst)]} {
      error "scan: [$inst getName] is clocked by both $core_clock and $ring_clock"
    }
    set domain($inst) ring
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} continue
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![info exists domain($inst)]} {
      error "scan: [$inst getName] is clocked by neither $core_clock nor $ring_clock"
    }
  }
  return [list $core_flops $ring_flops]
}

proc scan_flops_of_clock {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Follows a net back through buffers and inverters to the instance pin or port that drives it.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# A synchronizer's first stage samples the other domain or an asynchronous reset pin.
proc is_first_sync_stage {inst} {
  global domain async_inputs
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {[lsearch -exact $async_inputs $source] >= 0}]
  }
  if {$kind eq "inst" && [info exists domain($source)]} {
    return [expr {$domain($source) ne $domain($inst)}]
  }
  return 0
}

# Splits an ordered list into count pieces whose lengths differ by at most one.
proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend pieces [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}
