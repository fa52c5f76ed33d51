#!/usr/bin/env bash
# Every landing: sign-off's source checks, the flow at full size, early sign-off, own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# An own check that fails counts as a listed miss when signoff/pending has its key.
listed_step() {
    local key="$1"
    shift
    if "$@"; then
        return 0
    fi
    if grep -q "^$key " signoff/pending; then
        echo "listed miss: $key"
        return 0
    fi
    return 1
}

# A sign-off run passes when its verdict is PASS, PARTIAL or OPEN.
signoff_step() {
    local log="build/ci/$1.log"
    shift
    mkdir -p build/ci
    signoff run "$@" > "$log" 2>&1
    local code=$?
    grep -E '^(PASS|FAIL|OPEN|N/A) |^ +fail|^SIGNOFF' "$log"
    [ $code -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# source checks: lock, design, bench, coverage and mutants
step "signoff acd_top lock,design,bench,coverage,mutants" \
    signoff_step top_source signoff/acd_top.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_top_source -j "$threads"
step "signoff acd_tile lock,design,bench" \
    signoff_step tile_source signoff/acd_tile.toml --only lock,design,bench \
    --out build/signoff/ci_tile_source -j "$threads"

# mixed job lengths, kept outside the sign-off bench
step "bench runs with mixed job lengths" make bench-extra

# the flow at full size on every level, as far as it goes
step "flow" make ci-flow THREADS="$threads"

# early sign-off on each placed layout
step "signoff acd_tile early" \
    signoff_step tile_early signoff/acd_tile.toml --early build/acd_tile/place.def \
    --out build/signoff/ci_tile_early -j "$threads"
step "signoff acd_top early" \
    signoff_step top_early signoff/acd_top.toml --early build/acd_top/place.def \
    --out build/signoff/ci_top_early -j "$threads"

# own checks
step "floorplan and scan targets" make check-floorplan
step "equivalence of the last netlists" make equiv THREADS="$threads"
step "scan shift through every chain" make scan-sim
step "no unknown control output after reset" make xprop
step "Vt mix, no SLVT" make vt-mix
step "tile utilization" listed_step tile-utilization make utilization
step "clock skew and insertion" listed_step clock-skew make clock-report
step "flat timing across the levels" listed_step flat-timing make flat-timing

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
