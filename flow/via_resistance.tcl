# VIA RESISTANCE
# Extraction takes each cut layer's resistance from the technology, and the kit's LEF gives none. The
# platform's figures for the estimate are set there too, as sign-off sets them before it extracts.
set rc_file [open $platform_dir/setRC.tcl]
set vias_set 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias_set
  }
}
close $rc_file
if {$vias_set == 0} {
  error "via resistance: no via figure in $platform_dir/setRC.tcl"
}
