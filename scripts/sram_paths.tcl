source $::env(FLOW_DIR)/settings.tcl

set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set out_dir $::env(SRAM_DIR)

# LIBRARIES
# The SRAM views are typical only, so both corners read the same ones.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$spef eq "" || ![file exists $spef]} {
  error "sram paths: no SPEF for the $corner corner ($spef)"
}
read_spef $spef
# The port budgets' reference register is picked as the constraints are read, so they are read again on the
# extracted wires.
read_sdc $::env(FLOW_SDC)

# MACRO PINS
set macros {}
set inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros [sta::db_to_sta_inst $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $macro_clock_pin} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
}
# Chip enables, and the enables of the macros' own clock gates where the macros have them.
set enables {}
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend enables [sta::db_to_sta_pin [$inst findITerm ce_in]]
  set driver [odb::dbNet_getFirstOutput [[$inst findITerm $macro_clock_pin] getNet]]
  if {$driver ne "NULL" && [string match $macro_clock_gate [[[$driver getInst] getMaster] getName]]} {
    lappend gate_enables [sta::db_to_sta_pin [[$driver getInst] findITerm ENA]]
  }
}
if {[llength $macros] == 0 || [llength $inputs] == 0} {
  error "sram paths: no macro or macro input in $layout"
}

# WORST PATHS
# Read paths start at a macro and end at a register or port. Setup and hold into a macro end at its input pins.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "sram paths: no path for $args"
  }
  return [lindex $paths 0]
}

set report [open $out_dir/$corner.txt w]
foreach {name side options} [list \
    read max [list -from $macros] \
    setup_into max [list -to $inputs] \
    hold_into min [list -to $inputs] \
    enable max [list -to $enables] \
    gate_enable max [list -to $gate_enables]] {
  if {$name eq "gate_enable" && [llength $gate_enables] == 0} {
    set line "SRAM $corner $name: no clock gate drives a macro"
    puts $line
    puts $report $line
    continue
  }
  set path [worst -path_delay $side {*}$options]
  set slack [sta::time_sta_ui [$path slack]]
  set line [format "SRAM %s %s %s slack %.1f ps, %s to %s" $corner $name $side $slack \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts $line
  puts $report $line
  with_output_to_variable text {report_checks -path_delay $side {*}$options -format full_clock_expanded -digits 1}
  puts $report $text
}
close $report
