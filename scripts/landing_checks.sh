#!/usr/bin/env bash
# Checks that every landing must pass: the benches, coverage and mutants through sign-off at both levels,
# the flow through placement with its equivalence and floorplan checks, and the early
# sign-off of each level. Every step runs; the script fails if any step failed.
set -u
cd "$(dirname "$0")/.."

build=build/test
mkdir -p "$build"
passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    local log="$build/$name.log"
    local start
    start=$(date +%s)
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
    grep -E '^(PASS|FAIL|OPEN)  |^SIGNOFF|^figures' "$log" | sed 's/^/    /' || true
}

# benches, coverage and mutants through the sign-off command
step port-function signoff run signoff/dtrig_port.toml --only "${PORT_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/dtrig_port" -j 8
step top-function signoff run signoff/dtrig_top.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/dtrig_top" -j 8

# flow through placement, equivalence, early sign-off and floorplan checks
step port-flow make synth-port place-port
step port-equivalence make equivalence-port
step port-early make early-port
step port-floorplan make check-floorplan
step top-synthesis make synth-top
step top-early make early-top
step top-placement make place-top
step top-floorplan make check-floorplan-top
step reset-four-state make reset-x

echo "landing checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
