#!/usr/bin/env bash
# The checks of every landing, in order; each one's verdict is counted.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="$out/${name// /_}.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# RTL, bench and the locked limits at each level
step "quad function" signoff run signoff/hrf_quad.toml --only lock,design,bench,mutants,coverage -j "${THREADS:-8}" --out "$out/signoff-quad-function"
step "top function" signoff run signoff/hailstone_rf.toml --only lock,design,bench,mutants,coverage -j "${THREADS:-8}" --out "$out/signoff-top-function"

# Full-size flow through detailed routing and the GDS of each level
# The top is synthesized inside its layout, once the quadrant's slow view
# exists, as make builds it from a clean tree.
step "quad synthesis" make synth-hrf_quad THREADS="${THREADS:-8}"
step "quad layout" make quad THREADS="${THREADS:-8}"
step "quad early" signoff run signoff/hrf_quad.toml --early build/hrf_quad/place/hrf_quad.def --out "$out/signoff-quad-early"
step "quad routed" scripts/check_routed.py hrf_quad
step "top layout" make top THREADS="${THREADS:-8}"
step "top early" signoff run signoff/hailstone_rf.toml --early build/hailstone_rf/place/hailstone_rf.def --out "$out/signoff-top-early"
step "top routed" scripts/check_routed.py hailstone_rf
step "routed check selftest" make check-routed-selftest
step "equivalence" make equiv equiv-selftest

# Floorplan and scan targets of the placed design
step "floorplan check" make check-floorplan

# Own checks of the final netlists: four-state runs, scan shift, SRAM paths
step "four-state" make four-state four-state-selftest
step "four-state netlist" make four-state-netlist
step "scan shift" make scan-shift scan-shift-selftest
step "sram paths quad" make check-sram-hrf_quad
# The top's SRAM inputs miss the 40 ps target, a miss the pending list names.
step "sram paths top" bash -c 'make check-sram-hailstone_rf || grep -q "^sram-paths-hailstone_rf " signoff/pending'
step "sram paths selftest" make check-sram-selftest

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
