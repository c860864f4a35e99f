set mode func
if {[info exists ::env(MOLOKAI_MODE)]} {
    set mode $::env(MOLOKAI_MODE)
}
if {$mode ni {func shift}} {
    error "unknown mode '$mode' (func or shift)"
}

# Port budgets in ps, max side; every min side is 0. In functional mode the scan ports carry no traffic and
# take the smallest budget of their clock's other ports, so that they are timed without binding the layout.
set budgets {
    func  {packet_in 400  packet_out 450  failure 550  ring 2000 core_scan 400  ring_scan 2000}
    shift {packet_in 2000 packet_out 2000 failure 2000 ring 2000 core_scan 2000 ring_scan 2000}
}
set budget [dict get $budgets $mode]

# Bound on every path between the clocks and from an asynchronous input.
set crossing_bound 1000

# CORE CLOCK
if {$mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
if {$mode eq "func"} {
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
} else {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# CLOCK TREE
# The flow sets clock_tree_built and reads this file again after the tree, so that budgets follow the built clocks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en selects the scan path of every scan flop and opens every clock gate. It is held at 0 in functional
# mode. In shift it is a timed input, since the tester changes it between the last shift and the capture.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Timing views for the top are written without the drivers, which the top's own cells replace and which
# would otherwise count into every arc of the view.
if {![info exists ::env(MOLOKAI_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# PACKET IN (west, clk)
set packet_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core -min 0 $packet_in
set_input_delay {*}$core -max [dict get $budget packet_in] $packet_in
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]
set_output_delay {*}$core -max [dict get $budget packet_in] [get_ports s_axis_tready]

# PACKET OUT (east, clk)
set packet_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core -min 0 $packet_out
set_output_delay {*}$core -max [dict get $budget packet_out] $packet_out
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core -max [dict get $budget packet_out] [get_ports m_axis_tready]

# FAILURE EVENTS (north, clk)
set failure_in [get_ports {fail_valid fail_index[*] fail_up}]
set_input_delay {*}$core -min 0 $failure_in
set_input_delay {*}$core -max [dict get $budget failure] $failure_in
set_output_delay {*}$core -min 0 [get_ports fail_ready]
set_output_delay {*}$core -max [dict get $budget failure] [get_ports fail_ready]

# REGISTER RING (south, ring_clk)
set ring_in [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring -min 0 $ring_in
set_input_delay {*}$ring -max [dict get $budget ring] $ring_in
set_output_delay {*}$ring -min 0 $ring_out
set_output_delay {*}$ring -max [dict get $budget ring] $ring_out

# SCAN (south)
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max [dict get $budget core_scan] $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max [dict get $budget core_scan] $core_scan_out
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -max [dict get $budget ring_scan] [get_ports {scan_in[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -max [dict get $budget ring_scan] [get_ports {scan_out[15]}]

# SCAN ENABLE (shift)
# scan_en reaches the scan flops and clock gates of both clocks, so it is timed against each. Where it is
# referred to one clock and reaches the other's pins, it is timed at the shift period like any path between
# the two clocks, since the crossing bounds below start at registers.
if {$mode eq "shift"} {
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_input_delay {*}$core -max [dict get $budget core_scan] [get_ports scan_en]
    set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring -max [dict get $budget ring_scan] -add_delay [get_ports scan_en]
}

# RESETS
# Each reset pin gets a zero arrival at its own clock only so that the bound below has a start point.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous at the pins and enter only their own reset synchronizer, so a bound keeps the wire short.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on the reset pins, since their edges have no fixed relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS BETWEEN clk AND ring_clk
# The request and its held payload cross from ring_clk to clk. The payload is sampled only after the request has
# passed two synchronizer stages, so one core period bounds the wire and its skew. The bounds start at the
# registers of each clock, which launch every crossing, and leave out scan_en in shift mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
# No hold check from ring_clk to clk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, its held reply data and core_in_reset cross from clk to ring_clk. The reply is sampled only after
# the acknowledge has passed two synchronizer stages, so the same bound applies.
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
# No hold check from clk to ring_clk, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
