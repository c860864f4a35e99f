set top $::env(TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner. Only the LVT sequential library is read, so every flop and clock gate is LVT; logic may use all three.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    if {$vt eq "LVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
}

# The macros' views are in ns and pF, so they come after the cells, which set the units.
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and the scan flops come in only after the floorplan. The other flops without a
# scan twin (falling edge, asynchronous set and clear) and latches are barred as well. The fractional-drive cells
# are barred as in the platform.
set barred {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# A change made in metal alone maps onto the spare cells' masters, which SYNTH_CELLS names, with the tie cells,
# the instantiated clock gates and the macros. Every other cell is barred.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set kept [concat $::env(SYNTH_CELLS) TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L ICG* $::env(MACROS)]
    set barred {}
    foreach cell [get_lib_cells *] {
        set name [get_property $cell name]
        set free 0
        foreach pattern $kept {
            if {[string match $pattern $name]} {
                set free 1
            }
        }
        if {!$free} {
            lappend barred $name
        }
    }
    set barred [lsort -unique $barred]
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and stored polarity, and equal or constant ones stay, so that the RTL and the
# equivalence checks pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ESTIMATE
# Register-to-register paths get 5% on top of the constraints' derate, as room for what placement and the tree
# lose. It changed the cell count by under 1%.
set_layout_estimate -figures {derate 0.05}

# DESIGN
set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_file

# The RTL's own SKID_DEPTH holds unless the build names another.
set parameters {}
if {$::env(SKID_DEPTH) ne ""} {
    lappend parameters -parameter SKID_DEPTH=$::env(SKID_DEPTH)
}
read_rtl -top $top {*}$parameters {*}$sources

read_sdc -read_dir /opt/signoff $::env(SDC)

# Every clock gate stays, also one whose enable is constant.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages -removed $out/removed.txt

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format full > $out/paths.txt
report_checks -path_count 400 -format end > $out/endpoints.txt
report_memories > $out/memories.txt

# CELL COUNT
set kinds {flops clock_gates buffers inverters ties logic macros}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
foreach vt {L R SL} {
    set vt_cells($vt) 0
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[string match DFF* $name]} {
        set kind flops
    } elseif {[string match ICG* $name]} {
        set kind clock_gates
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $cell is_inverter]} {
        set kind inverters
    } elseif {[string match TIE* $name]} {
        set kind ties
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr vt_cells($vt)
    }
}
set cells 0
set cell_area 0.0
foreach kind [lrange $kinds 0 end-1] {
    incr cells $count($kind)
    set cell_area [expr {$cell_area + $area($kind)}]
}
set summary [open $out/summary.txt w]
puts $summary [format "%-12s %8s %12s" kind cells area_um2]
foreach kind $kinds {
    puts $summary [format "%-12s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts $summary [format "%-12s %8d %12.1f" standard $cells $cell_area]
foreach vt {L R SL} {
    puts $summary [format "%-12s %8d %11.1f%%" vt_$vt $vt_cells($vt) [expr {$cells ? 100.0 * $vt_cells($vt) / $cells : 0}]]
}
puts $summary [format "%-12s %8.1f" setup_wns_ps [worst_slack -max]]
close $summary

write_netlist $out/$top.v
