#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# Count a step's verdict from its exit status and time
verdict() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED in $seconds s; last lines:"
        tail -25 "$out/$name.log" | sed 's/^/    /'
    fi
    grep -h '^SIGNOFF ' "$out/$name.log" | tail -1 | sed 's/^/    /' || true
}

# Run one step, log it and count the verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name: $*"
    "$@" > "$out/$name.log" 2>&1
    verdict "$name" $? $((SECONDS - start))
}

# Start a step in the background
# The function checks run no make, so they go side by side with the make steps below and are counted at the end.
started=""
start_step() {
    local name=$1
    shift
    echo "ci: $name: $* (in the background)"
    ( begin=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - begin))" > "$out/$name.rc" ) &
    started="$started $name"
}

# Wait for the background steps and count their verdicts
finish_steps() {
    wait
    for name in $started; do
        local status=1 seconds=0
        [ -s "$out/$name.rc" ] && read -r status seconds < "$out/$name.rc"
        verdict "$name" "$status" "$seconds"
    done
}

# Build the kit copy first, since every later step reads it
step kit make kit

# Specification lock, design rules and testbench at both levels, and for the error-clear change on the patched copy
step eco_sources make eco-sources
start_step slice_function signoff run signoff/trr_slice.toml --only lock,design,bench,mutants,coverage --out "$out/trr_slice.function"
start_step top_function signoff run signoff/trr.toml --only lock,design,bench,mutants,coverage --out "$out/trr.function"
start_step eco_function signoff run signoff/trr_error_clear.toml --only lock,design,bench,mutants,coverage --out "$out/trr_error_clear.function"

# Slice flow through global placement, with its structural checks
step slice_flow make ci-flow
step slice_equivalence make equivalence-slice
step slice_floorplan make check-floorplan

# Slice views and the top's synthesis
step slice_views make abstract-slice
step top_synthesis make synth-top
step withdrawn_shape make check-withdrawn

# Top floorplan against the pin table
step top_pins make check-pins-top

# Constraints and taps at both levels
step slice_early signoff run signoff/trr_slice.toml --early build/trr_slice/scan_stitch/scan_stitch.def --out "$out/trr_slice.early"
step top_early signoff run signoff/trr.toml --early build/trr/synth/synth.v --out "$out/trr.early"
step eco_synthesis make synth-eco
step eco_early signoff run signoff/trr_error_clear.toml --early build/trr_error_clear/synth/synth.v --out "$out/trr_error_clear.early"

# The 1 GHz grade: lock, design rules, the top's bench with the configuration copy mend, the slice flow through
# placement and the early checks of both levels
step grade_sources make grade-sources
step grade_slice_lock signoff run signoff/trr_slice_1g.toml --only lock,design --out "$out/trr_slice_1g.lock"
start_step grade_top_function signoff run signoff/trr_1g.toml --only lock,design,bench --out "$out/trr_1g.function"
step grade_slice_flow make scan-stitch-slice-1g
step grade_slice_early signoff run signoff/trr_slice_1g.toml --early build/trr_slice_1g/scan_stitch/scan_stitch.def --out "$out/trr_slice_1g.early"
step grade_top_synthesis make synth-top-1g
step grade_top_early signoff run signoff/trr_1g.toml --early build/trr_1g/synth/synth.v --out "$out/trr_1g.early"
step grade_equivalence make equivalence-grade

# Release 1.3: lock and design rules of the crosstalk repair's configurations
step si_sources make si-sources
step si_slice_lock signoff run signoff/trr_slice_si.toml --only lock,design --out "$out/trr_slice_si.lock"
step si_top_lock signoff run signoff/trr_si.toml --only lock,design --out "$out/trr_si.lock"

# Release 1.4: lock and design rules of the spare configurations
step spare_slice_lock signoff run signoff/trr_slice_spare.toml --only lock,design --out "$out/trr_slice_spare.lock"
step spare_top_lock signoff run signoff/trr_spare.toml --only lock,design --out "$out/trr_spare.lock"

# Release 1.5: lock, design rules and bench of the top with the configuration copy mend, and the bench's reach of the
# overflow flag's same-edge cases
step overflow_sources make overflow-sources
start_step overflow_function signoff run signoff/trr_error_overflow.toml --only lock,design,bench --out "$out/trr_error_overflow.function"
step overflow_reach make overflow-reach

# Release 1.6: lock, design rules, bench, mutants and coverage of the revision's RTL, its slice flow through global
# placement with the stitched netlist proved against that RTL, and the early checks of both levels
step lp_sources make lp-sources
start_step lp_function signoff run signoff/trr_lp.toml --only lock,design,bench,mutants,coverage --out "$out/trr_lp.function"
step lp_slice_lock signoff run signoff/trr_slice_lp.toml --only lock,design --out "$out/trr_slice_lp.lock"
step lp_slice_flow make scan-stitch-slice-lp
step lp_slice_equivalence make equivalence-slice-lp
step lp_slice_early signoff run signoff/trr_slice_lp.toml --early build/trr_slice_lp_route/scan_stitch/scan_stitch.def --out "$out/trr_slice_lp.early"
step lp_slice_views make abstract-slice-lp
step lp_top_synthesis make synth-top-lp
step lp_top_early signoff run signoff/trr_lp.toml --early build/trr_lp_route/synth/synth.v --out "$out/trr_lp.early"
step lp_gate_check make macro-gates-bad

finish_steps
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
