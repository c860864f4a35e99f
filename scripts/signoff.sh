#!/usr/bin/env bash
# Rebuilds the frozen block and its late change to GDS with their views, runs the whole sign-off on both and
# the project's own checks on both layouts, and ends with one count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

frozen="CHECK_DB=build/layout/final.odb CHECK_DEF=build/layout/final.def"
eco="CHECKS_DIR=build/eco/checks CHECK_DB=build/eco/layout/final.odb CHECK_DEF=build/eco/layout/final.def"

# The late change splices each of its seven new flops into the chain of its nearest frozen flop, so its chains
# may differ by up to eight.
eco_scan="CHECK_NETLIST=build/eco/synth/molokai.v CHECK_LIMITS=signoff/molokai_eco.limits.toml CHAIN_SPREAD=8"

# LAYOUTS AND VIEWS
step layout make --no-print-directory gds route_image
step eco make --no-print-directory eco
step views make --no-print-directory views

# SIGN-OFF
# One configuration at a time, since each run takes most of the memory.
signoff_run() {
    local name=$1
    signoff run signoff/$name.toml -j 8 $SIGNOFF_ARGS 2>&1 | tee build/signoff_$name.log
    grep -q "^SIGNOFF PASS" build/signoff_$name.log
}
step signoff signoff_run molokai
step eco_signoff signoff_run molokai_eco

# OWN CHECKS ON BOTH LAYOUTS
step scan_shift make --no-print-directory check_scan_shift $frozen
step scan_layout make --no-print-directory check_scan_layout $frozen
step four_state make --no-print-directory check_four_state
step vt_share make --no-print-directory check_vt_share $frozen
step utilization make --no-print-directory check_utilization $frozen
step clock_tree make --no-print-directory check_clock_tree $frozen

step eco_scan_shift make --no-print-directory check_scan_shift $eco
step eco_scan_layout make --no-print-directory check_scan_layout $eco $eco_scan
step eco_four_state make --no-print-directory check_four_state $eco SYNTH_NETLIST=build/eco/synth/molokai.v
step eco_vt_share make --no-print-directory check_vt_share $eco
step eco_utilization make --no-print-directory check_utilization $eco
step eco_clock_tree make --no-print-directory check_clock_tree $eco

summary signoff
