#!/usr/bin/env bash
# Rebuilds the block to GDS, runs the whole sign-off and the project's own checks, and ends with one count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

final="CHECK_DB=build/layout/final.odb CHECK_DEF=build/layout/final.def"

# LAYOUT
step layout make --no-print-directory gds route_image

# SIGN-OFF
signoff_run() {
    signoff run signoff/molokai.toml -j 8 $SIGNOFF_ARGS 2>&1 | tee build/signoff.log
    grep -q "^SIGNOFF PASS" build/signoff.log
}
step signoff signoff_run

# OWN CHECKS ON THE FINAL LAYOUT
step scan_shift make --no-print-directory check_scan_shift $final
step four_state make --no-print-directory check_four_state
step vt_share make --no-print-directory check_vt_share $final
step utilization make --no-print-directory check_utilization $final
step clock_tree make --no-print-directory check_clock_tree $final

summary signoff
