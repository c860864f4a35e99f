#!/usr/bin/env bash
# Rebuilds the frozen block with the ring bubble fix, its two late changes and the 1.2 GHz grade to GDS with their
# views, runs the whole sign-off on all four and the project's own checks on the four layouts, and ends with one
# count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The frozen block's checks read its mended database, which carries the ring bubble fix.
frozen="CHECK_DB=build/bubble/layout/final.odb CHECK_DEF=build/bubble/layout/final.def"
frozen_netlist="CHECK_NETLIST=build/bubble/synth/molokai.v"
eco="CHECKS_DIR=build/eco/checks CHECK_DB=build/eco/layout/final.odb CHECK_DEF=build/eco/layout/final.def"

# The late change splices each of its seven new flops into the chain of its nearest frozen flop, so its chains
# may differ by up to eight.
eco_scan="CHECK_NETLIST=build/eco/synth/molokai.v CHECK_LIMITS=signoff/molokai_eco.limits.toml CHAIN_SPREAD=8"

# The metal change splices each of its ten spare flops into the chain of its nearest flop on the same clock net,
# on top of the punt change's seven.
metal="CHECKS_DIR=build/metal_eco/checks CHECK_DB=build/metal_eco/layout/final.odb CHECK_DEF=build/metal_eco/layout/final.def"
# Its cells are the punt change's, so the outline is judged against the punt netlist's area.
metal_scan="CHECK_NETLIST=build/eco/synth/molokai.v CHECK_LIMITS=signoff/molokai_metal_eco.limits.toml CHAIN_SPREAD=18"

# LAYOUTS AND VIEWS
step layout make --no-print-directory gds route_image
step bubble make --no-print-directory bubble
step eco make --no-print-directory eco
step metal_eco make --no-print-directory metal_eco
step views make --no-print-directory views
step fast make --no-print-directory fast

# SIGN-OFF
# One configuration at a time, since each run takes most of the memory.
signoff_run() {
    local name=$1
    signoff run signoff/$name.toml -j 8 $SIGNOFF_ARGS 2>&1 | tee build/signoff_$name.log
    grep -q "^SIGNOFF PASS" build/signoff_$name.log
}
step signoff signoff_run molokai
step eco_signoff signoff_run molokai_eco
step metal_signoff signoff_run molokai_metal_eco
step fast_signoff signoff_run molokai_fast

# OWN CHECKS ON BOTH LAYOUTS
step scan_shift make --no-print-directory check_scan_shift $frozen
step scan_layout make --no-print-directory check_scan_layout $frozen $frozen_netlist
step spares_fault make --no-print-directory check_spares_fault $frozen $frozen_netlist
step four_state make --no-print-directory check_four_state SYNTH_NETLIST=build/bubble/synth/molokai.v
step vt_share make --no-print-directory check_vt_share $frozen
step utilization make --no-print-directory check_utilization $frozen
step clock_tree make --no-print-directory check_clock_tree $frozen
step sram_gates make --no-print-directory check_sram_gates SRAM_GATE_LIST=build/bubble/src/files.f
step sram_gates_fault make --no-print-directory check_sram_gates_fault

step eco_scan_shift make --no-print-directory check_scan_shift $eco
step eco_scan_layout make --no-print-directory check_scan_layout $eco $eco_scan
step eco_four_state make --no-print-directory check_four_state $eco SYNTH_NETLIST=build/eco/synth/molokai.v
step eco_vt_share make --no-print-directory check_vt_share $eco
step eco_utilization make --no-print-directory check_utilization $eco
step eco_clock_tree make --no-print-directory check_clock_tree $eco

step metal_scan_shift make --no-print-directory check_scan_shift $metal
step metal_scan_layout make --no-print-directory check_scan_layout $metal $metal_scan
step metal_four_state make --no-print-directory check_four_state $metal SYNTH_NETLIST=build/metal_eco/synth/molokai.v
step metal_vt_share make --no-print-directory check_vt_share $metal
step metal_utilization make --no-print-directory check_utilization $metal
step metal_clock_tree make --no-print-directory check_clock_tree $metal

# The metal database's bench, every run, on its RTL with the core clock at 0.9 ns against the 5 ns ring clock.
step bench_ratio make --no-print-directory bench_ratio

# The grade's own checks run in its copy of the project, on its routed layout; its floorplan and scan check
# holds it to the frozen block's routed die, pins and macros, and is seen to fail on a moved pin.
step fast_floorplan make --no-print-directory fast_check_floorplan
step fast_pin_fault make --no-print-directory fast_check_pin_fault
step fast_scan_shift make --no-print-directory fast_check_scan_shift
step fast_scan_layout make --no-print-directory fast_check_scan_layout
step fast_spares_fault make --no-print-directory fast_check_spares_fault
step fast_four_state make --no-print-directory fast_check_four_state
step fast_vt_share make --no-print-directory fast_check_vt_share
step fast_utilization make --no-print-directory fast_check_utilization
step fast_clock_tree make --no-print-directory fast_check_clock_tree
step fast_sram_gates make --no-print-directory fast_check_sram_gates
step fast_sram_gates_fault make --no-print-directory fast_check_sram_gates_fault

summary signoff
