#!/usr/bin/env bash
# The checks of every landing; each one's verdict is counted.
#
# Two lanes run side by side on a pinned share of the cores: the function
# checks on FUNCTION_THREADS and the layout of both levels on THREADS. The
# checks of the routed databases follow, in parallel, once the layout is done.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
status_dir="$out/status"
rm -rf "$status_dir"
mkdir -p "$status_dir"
threads="${THREADS:-8}"
function_threads="${FUNCTION_THREADS:-4}"

step() {
    local name="$1"
    shift
    local tag="${name// /_}"
    local log="$out/$tag.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        echo "passed $((SECONDS - start))" >"$status_dir/$tag"
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        echo "FAILED $((SECONDS - start))" >"$status_dir/$tag"
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# RTL, bench and the locked limits at each level, and the four-state run of the RTL
function_lane() {
    step "quad function" signoff run signoff/hrf_quad.toml --only lock,design,bench,mutants,coverage -j "$function_threads" --out "$out/signoff-quad-function"
    step "top function" signoff run signoff/hailstone_rf.toml --only lock,design,bench,mutants,coverage -j "$function_threads" --out "$out/signoff-top-function"
    step "four-state" make four-state four-state-selftest
    step "quadrant benches" make bench-quad
}

# Full-size flow through detailed routing and the GDS of each level
# The top is synthesized inside its layout, once the quadrant's slow view
# exists, as make builds it from a clean tree.
layout_lane() {
    step "quad synthesis" make synth-hrf_quad THREADS="$threads"
    step "quad layout" make quad THREADS="$threads"
    step "top layout" make top THREADS="$threads"
}

function_lane &
layout_lane &
wait

# The top's placed design may miss only the threshold mix, and only while
# signoff/pending lists it; the final databases are held to the limit.
top_floorplan() {
    make check-floorplan-hailstone_rf && return 0
    local log=build/checks/hailstone_rf.floorplan.log
    grep -q '^floorplan-vt-hailstone_rf ' signoff/pending &&
        [ "$(grep -c '^FAIL ' "$log")" -eq 1 ] && grep -q '^FAIL vt:' "$log"
}
export -f top_floorplan

# Flat timing may miss setup only while signoff/pending lists it; hold and
# the port clocks must pass.
flat_timing() {
    make check-port-clocks || return 1
    make flat-timing && return 0
    grep -q '^flat-timing-hailstone_rf ' signoff/pending || return 1
    local result
    for result in build/levels/final/*/flat_timing.result; do
        head -n 1 "$result" | grep -Eq '^(PASS|FAIL setup WNS [^;]*)$' || return 1
    done
}
export -f flat_timing

# Checks of the placed and routed databases and their netlists, four at a time
# The scan shift and four-state runs write the same netlists and cell models,
# so they share one step.
routed_checks=(
    "quad early|signoff run signoff/hrf_quad.toml --early build/hrf_quad/place/hrf_quad.def --out $out/signoff-quad-early"
    "top early|signoff run signoff/hailstone_rf.toml --early build/hailstone_rf/place/hailstone_rf.def --out $out/signoff-top-early"
    "quad routed|scripts/check_routed.py hrf_quad"
    "top routed|scripts/check_routed.py hailstone_rf"
    "routed check selftest|make check-routed-selftest"
    "equivalence|make equiv equiv-selftest"
    "floorplan check|make check-floorplan-hrf_quad && top_floorplan"
    "scan shift and four-state netlist|make scan-shift scan-shift-selftest four-state-netlist"
    "sram paths quad|make check-sram-hrf_quad"
    "sram paths top|make check-sram-hailstone_rf"
    "sram paths selftest|make check-sram-selftest"
    "flat timing|flat_timing"
    "final targets|make check-targets"
)
running=0
for entry in "${routed_checks[@]}"; do
    step "${entry%%|*}" bash -c "${entry#*|}" &
    running=$((running + 1))
    if [ "$running" -ge 4 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

passed=0
failed=0
for file in "$status_dir"/*; do
    if grep -q '^passed' "$file"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: failed: $(basename "$file" | tr _ ' ')"
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
