# PATHS
set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set build_dir    $::env(FLOW_BUILD)
set report_dir   $build_dir/reports

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

# Drive strengths below x1 and the hold-only cells are kept out of repair, as in the kit's own flow.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* SDF*}

# FLOORPLAN
set site_name        asap7sc7p5t
set core_utilization 0.54
set die_aspect       1.25   ;# width over height
set core_margin      1.08   ;# die edge to core, four rows
# Outline frozen at RTL freeze: 54% of the first full pass's cells and macros at 1.25:1, in um.
set die_outline      {0 0 214.326 171.45}
set core_outline     {1.08 1.08 213.246 170.37}

# Channel sizing: hold buffers at every SRAM input, and a capture and a hold register at every output.
set hold_buffers_per_input 5
set hold_buffer_master     BUFx2_ASAP7_75t_L
set capture_master         SDFHx1_ASAP7_75t_L
set channel_density        0.5
set channel_min_width      4.32
set macro_halo_x           0.54
set macro_halo_y           0.54
set ring_corner_width      12.96
set adjacency_free_min     8.64
set adjacency_free_density 50
set macro_pin_pitch       0.048  ;# M4 track pitch of the macros' pins
set macro_gap             0.1    ;# between macros placed back to back, for the metal spacing rules

# Macro groups by master and instance path.
set protection_master  fakeram7_256x32
set protection_pattern {^u_protection[./]}
set adjacency_master   fakeram_256x64
set adjacency_pattern  {^u_adjacency[./]}
set repair_master      fakeram_256x128
set repair_pattern     {^u_repair[./]}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set packet_in_ports   {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready}
set packet_out_ports  {m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tuser m_axis_tvalid m_axis_tready}
set failure_ports     {fail_valid fail_index fail_up fail_ready}
set north_clock_ports {clk rst_n}
set south_ports       {ring_clk ring_rst_n ring_in_valid ring_in_first ring_in_data
                       ring_out_valid ring_out_first ring_out_data scan_en scan_in scan_out}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers  M4-M7

# POWER GRID
set power_net  VDD
set ground_net VSS
set rail_width 0.018
# Strap width, spacing inside the pair and least gap to the next pair, by kind of M9 pair.
set m9_pairs {
  mesh    {1.6 1.0 2.16}
  narrow  {0.8 1.0 1.3}
  channel {0.4 0.2 0.8}
}
set macro_pairs {
  fakeram7_256x32 {2 narrow}
  fakeram_256x64  {2 mesh}
  fakeram_256x128 {2 mesh}
}
set m9_pitch 10.8             ;# most distance between the centres of two pairs
set m9_macro_clearance 0.108  ;# strap edge to macro edge, on either side
set m8_width 0.12
set stack_cuts 3              ;# cuts along the rail in each via stack
set stack_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# TAPS
set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set ring_clock       ring_clk
set core_clock       clk
set ring_chain       15
set async_inputs     {rst_n ring_rst_n}
set scan_inverter    INVx2_ASAP7_75t_L

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# One island on every point of a square grid that has two free stacked rows within half a pitch, so that no
# site lies more than the reach from one. The mix is kind, master and count, at the smallest size that
# repair may use; the kit has no two-input multiplexer.
set spare_prefix spare_
set spare_pitch  16.2   ;# um, 60 rows
set spare_reach  20     ;# um, Manhattan
set spare_tie    TIELOx1_ASAP7_75t_L
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L   3
  inv   INVx1_ASAP7_75t_L    2
  buf   BUFx2_ASAP7_75t_L    2
  delay HB1xp67_ASAP7_75t_L  1
  nand  NAND2x1_ASAP7_75t_L  2
  nor   NOR2x1_ASAP7_75t_L   2
  aoi   AOI22x1_ASAP7_75t_L  1
  oai   OAI22x1_ASAP7_75t_L  1
  ao    AO22x1_ASAP7_75t_L   1
  xnor  XNOR2x1_ASAP7_75t_L  1
}
# A change made in metal alone pads hold with these spares, and keeps a used spare flop's chain polarity with
# a spare inverter.
set spare_delay_cell    HB1xp67_ASAP7_75t_L
set spare_buffer        BUFx2_ASAP7_75t_L
set scan_spare_inverter INVx1_ASAP7_75t_L

# CLOCK TREE
# The fast corner reads the same cells at FF. The macros have one view, which serves both corners.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
foreach master $macro_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}

set port_buffer       BUFx2_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer  M5
set clock_max_skew    40   ;# ps, the tree's own and a reserve for routing
set macro_clock_pin   clk
set macro_clock_gate  ICG*   ;# each macro's own clock gate, from its wrapper
# Sizes that a macro's gate may take, the widest last. It is placed at the widest, so every one fits its site.
set macro_gate_sizes  {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
# The tree stage picks among the middle sizes, so that the global route stage can size a gate either way.
set macro_gate_placed_sizes {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L}
set macro_gate_registers 8   ;# registers nearest a macro's clock pin whose centre the gate is placed at
set macro_gate_leaves 4      ;# leaf buffers nearest a gate whose branches it may be hung on
set macro_gate_tap_slowdown 6   ;# ps that a gate may add at its tap's driver, at the slow corner
# How much later the placement and global route estimates read a macro's clock than the routed extraction, in
# ps: the mean over the 15 macros in the trial runs of the gated base (run R14), 9 to 27 ps and 10 to 19 ps.
set macro_clock_placed_offset 18
set macro_clock_routed_offset 16
# Clock arrival of each macro at the slow corner on the routes, in ps: release 1.2's routed arrivals (run R13),
# which the gated macros keep, so that the SRAM hold repair and read paths stay as released.
set macro_clock_budget {
  u_adjacency.u_adjacency.u_macro 214.7
  u_protection.u_prot_bank[0].u_macro 247.3
  u_protection.u_prot_bank[1].u_macro 247.4
  u_protection.u_prot_bank[2].u_macro 239.8
  u_protection.u_prot_bank[3].u_macro 239.7
  u_protection.u_prot_bank[4].u_macro 242.4
  u_protection.u_prot_bank[5].u_macro 241.7
  u_protection.u_prot_bank[6].u_macro 236.9
  u_protection.u_prot_bank[7].u_macro 234.1
  u_repair.u_repair_epoch0[0].u_macro 231.4
  u_repair.u_repair_epoch0[1].u_macro 243.5
  u_repair.u_repair_epoch0[2].u_macro 240.8
  u_repair.u_repair_epoch1[0].u_macro 233.4
  u_repair.u_repair_epoch1[1].u_macro 245.9
  u_repair.u_repair_epoch1[2].u_macro 239.8
}

# TIMING REPAIR
set setup_margin 5    ;# ps
# Hold margins over the constraints' uncertainty, from the loss of hold slack between the global-route estimate
# and the routed extraction of release 1.0 (make hold_margin): 4.2 ps at most for registers and 10.4 ps for
# SRAM inputs left near the margin, each with 2 ps of reserve, rounded up.
set hold_margin  7    ;# ps
set sram_hold_margin 13   ;# ps
set clock_hold_uncertainty 8   ;# ps, as in the constraints
# After routing, hold is kept at 5 ps or more at sign-off, as in release 1.0. The router's extraction reads
# hold up to 3.7 ps better than sign-off's at the ends near the margin, so 4 ps more are added.
set routed_hold_margin 9   ;# ps
set slew_margin  10   ;# percent of each limit
set cap_margin   10   ;# percent of each limit
set hold_cells   {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Options of the router's own, from the tools' hooks where the router has them.
set hold_repair_options {}
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)
}
set scan_enable_delay_cell HB4xp67_ASAP7_75t_R   ;# at the root of the scan enable tree
set scan_enable_root_buffer BUFx4_ASAP7_75t_R   ;# drives the tree after the delay cell

# ROUTING
set route_layer_adjustment 0.25
set fill_cells             {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
