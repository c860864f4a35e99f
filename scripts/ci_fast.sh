#!/usr/bin/env bash
# The 1.2 GHz grade's continuous-integration steps, run beside the frozen block's on four threads: its lock,
# design and bench checks, its flow through placement, the equivalence proof of its placed netlist and its early
# sign-off. It goes on after a failure and ends with one count line.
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

fast_function() {
    make --no-print-directory fast_bubble_sources \
        && signoff_step build/ci/fast_function.log run signoff/molokai_fast.toml --only "$CI_FAST_CHECKS" \
            --out build/ci/fast_function -j 4
}
step fast_function fast_function
step fast_placement make --no-print-directory fast_place THREADS=4
step fast_equivalence make --no-print-directory fast_equivalence_placed THREADS=4
step fast_early signoff_step build/ci/fast_early.log run signoff/molokai_fast.toml --early build/fast/layout/5_place.def \
    --out build/ci/fast_early -j 4

summary ci_fast
