source $::env(FLOW_DIR)/settings.tcl

read_db $build_dir/3_taps.odb

# SCAN SWAP
# Every flip-flop becomes its scan twin with the same name, drive and threshold, and its scan enable
# joins the scan enable port. The twin has two more pins, which the database cannot swap in place,
# so the flop is rebuilt. Scan inputs stay open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan swap: port $scan_enable_port has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name whole drive vt]} {
    set twin SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master_name whole drive vt]} {
    set twin SDFLx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  } else {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan swap: no cell $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin_inst [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $nets {
    [$twin_inst findITerm $pin] connect $net
  }
  [$twin_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "SCAN swapped $swapped flip-flops to scan flip-flops"

global_connect

# OUTPUT
write_db $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
