#!/usr/bin/env bash
# Checks that every landing must pass: the benches, coverage and mutants through sign-off at both levels,
# the ring reset unit bench, the lock at both grades, the flow through placement with its equivalence
# and floorplan checks, and the early sign-off of each level at both grades. Every step runs; the script fails if any step failed.
set -u
cd "$(dirname "$0")/.."

build=build/test
mkdir -p "$build"
rm -f "$build"/*.result

# Steps run in lanes side by side, so each keeps its verdict in NAME.result for the count at the end.
step() {
    local name="$1"
    shift
    local log="$build/$name.log"
    local start
    start=$(date +%s)
    {
        if "$@" >"$log" 2>&1; then
            echo "PASS  $name  ($(( $(date +%s) - start )) s)"
        else
            echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of $log:"
            tail -n 15 "$log" | sed 's/^/    /'
        fi
        grep -E '^(PASS|FAIL|OPEN)  |^SIGNOFF|^figures' "$log" | sed 's/^/    /' || true
    } >"$build/$name.result.new"
    mv "$build/$name.result.new" "$build/$name.result"
    cat "$build/$name.result"
}

# CI has 15 cores. The top's mutants are the longest step, so they start at once on 12 threads. The
# flow lane takes 8 (every tool of the flow is pinned to 8) and the sign-off lane 4; both end within
# about six minutes, after which the mutants have the machine.
(
    step top-mutants signoff run signoff/dtrig_top.toml --only mutants --out "$build/signoff/dtrig_top_mutants" -j 12
) &

# flow through placement, equivalence, early sign-off at both grades and floorplan checks
# The make steps share one lane because every make run rewrites the md5 stamps on its way, and two
# runs at once could tear a stamp and start a rebuild.
(
    step port-flow make synth-port place-port
    step port-equivalence make equivalence-port
    step port-early make early-port
    step port-floorplan make check-floorplan
    step top-synthesis make synth-top
    step top-early make early-top
    step top-placement make place-top
    step top-floorplan make check-floorplan-top
    step reset-four-state make reset-x
) &

# benches, coverage and the partition's mutants through the sign-off command, then the grade's lock
(
    step port-function signoff run signoff/dtrig_port.toml --only "${PORT_CHECKS:-lock,design,bench,coverage,mutants}" \
        --out "$build/signoff/dtrig_port" -j 4
    step top-function signoff run signoff/dtrig_top.toml --only "${TOP_CHECKS:-lock,design,bench,coverage}" \
        --out "$build/signoff/dtrig_top" -j 4
    step port-1250-lock signoff run signoff/dtrig_port_1250.toml --only lock --out "$build/signoff/dtrig_port_1250" -j 4
    step top-1250-lock signoff run signoff/dtrig_top_1250.toml --only lock --out "$build/signoff/dtrig_top_1250" -j 4
    step ring-reset make check-ring-reset CHECKS="$build/checks"
) &
wait

# count
passed=0
failed=0
failures=""
for name in port-function top-function port-1250-lock top-1250-lock ring-reset top-mutants port-flow port-equivalence \
        port-early port-floorplan top-synthesis top-early top-placement top-floorplan reset-four-state; do
    if head -n 1 "$build/$name.result" 2>/dev/null | grep -q '^PASS  '; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

echo "landing checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
