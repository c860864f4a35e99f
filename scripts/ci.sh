#!/usr/bin/env bash
# Runs every continuous-integration step, goes on after a failure, and ends with one count line.
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log"
}

mkdir -p build/ci

# 1.2 GHZ GRADE
# Its own steps run in the background beside the frozen block's and are joined at the end.
scripts/ci_fast.sh > build/ci/fast.log 2>&1 &
fast_pid=$!

# FUNCTION
# The mended sources under build/bubble, which the frozen block's configuration names.
function_checks() {
    make --no-print-directory bubble_sources \
        && signoff_step build/ci/function.log run signoff/molokai.toml --only "$CI_FUNCTION_CHECKS" --out build/ci/function -j 8
}
step function function_checks

# LATE CHANGE FUNCTION
# The patched sources under build/eco, with the late change's own configuration.
eco_function() {
    make --no-print-directory eco_sources \
        && signoff_step build/ci/eco_function.log run signoff/molokai_eco.toml --only "$CI_ECO_CHECKS" --out build/ci/eco_function -j 8
}
step eco_function eco_function

# SECOND LATE CHANGE FUNCTION
metal_function() {
    make --no-print-directory metal_eco_sources \
        && signoff_step build/ci/metal_function.log run signoff/molokai_metal_eco.toml --only "$CI_ECO_CHECKS" --out build/ci/metal_function -j 8
}
step metal_function metal_function

# THE BENCH AT A THIRD CLOCK RATIO
# Every run of the metal database's bench on its RTL at 0.9 ns against the 5 ns ring clock.
step bench_ratio make --no-print-directory bench_ratio BENCH_RATIO_DIR=build/ci/bench_ratio

# MODEL SELF-CHECK
step model make --no-print-directory model_check

# SRAM CLOCK GATES
# The project's own checks of the macros' clock gates and capture registers, on the RTL, and their fault.
step sram_gates make --no-print-directory check_sram_gates CHECKS_DIR=build/ci/checks SRAM_GATE_LIST=build/bubble/src/files.f
step sram_gates_fault make --no-print-directory check_sram_gates_fault CHECKS_DIR=build/ci/checks

# FLOW THROUGH PLACEMENT
step placement make --no-print-directory place_report
step floorplan make --no-print-directory check_floorplan
step spares_fault make --no-print-directory check_spares_fault CHECK_DEF=build/layout/5_place.def CHECKS_DIR=build/ci/checks
step equivalence make --no-print-directory equivalence_placed
step early signoff_step build/ci/early.log run signoff/molokai.toml --early build/layout/5_place.def --out build/ci/early -j 8

# 1.2 GHZ GRADE, JOINED
fast_steps() {
    wait "$fast_pid"
    local status=$?
    cat build/ci/fast.log
    return $status
}
step fast_grade fast_steps
# Its placed layout keeps the frozen block's placed die, pins and macros, and the check fails on a moved pin.
fast_placed="FAST_CHECK_DEF=../layout/5_place.def FAST_FROZEN_DEF=build/layout/5_place.def FAST_CHECK_NETLIST=build/fast/synth/molokai.v"
step fast_floorplan make --no-print-directory fast_check_floorplan $fast_placed
step fast_pin_fault make --no-print-directory fast_check_pin_fault $fast_placed FAST_PIN_FAULT_DIR=build/ci/pin_fault

summary ci
