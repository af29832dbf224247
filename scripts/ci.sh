#!/usr/bin/env bash
# ============================================================================
# ci.sh - landing checks, function and placement side by side
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"
passed=0
failed=0

check() {
    local name=$1
    shift
    if "$@" >"$log/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (last lines of $log/$name.log)"
        tail -20 "$log/$name.log"
        failed=$((failed + 1))
    fi
}

# Function checks on the RTL, in the background
# The goals are left to the whole run, since the outline's goal needs the
# layout.
signoff run signoff/sloe_pxp.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_function >"$log/function.log" 2>&1 &
function_job=$!

# B-stepping runs of the testbench, in A mode and as bad inputs
check bench_b make runs-directed bench-cases

# Colour copy testbench on its two bad copies of the RTL
check colour_cases make extra-cases

# Flow through global placement, then its checks
check flow bash scripts/ci_flow.sh

if wait "$function_job"; then
    echo "PASS function"
    passed=$((passed + 1))
else
    echo "FAIL function"
    tail -30 "$log/function.log"
    failed=$((failed + 1))
fi
grep -E "^(PASS|FAIL|SIGNOFF)|figures:" "$log/function.log" || true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
