#!/usr/bin/env bash
# ==============================================================================
# signoff.sh                            Sign-off run and the project's checks
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${FLOW_VARIANT:-base}
results=build/flow/results/ihp-sg13g2/sloe_pxp/$variant
logs=build/signoff/$variant
mkdir -p "$logs"

failures=0
step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"$logs/$name.log" 2>&1; then
        tail -3 "$logs/$name.log"
    else
        tail -30 "$logs/$name.log"
        echo "signoff: FAIL $name, see $logs/$name.log"
        failures=$((failures + 1))
    fi
}

# ==============================================================================
# Sign-off
# ==============================================================================

# The command empties its output folder, so it gets one of its own.
step signoff signoff run signoff/sloe_pxp.toml -D variant="$variant" -j "${SIGNOFF_JOBS:-12}" --record --out "build/signoff/full_$variant"

# ==============================================================================
# Project checks
# ==============================================================================

step layout env FLOW_VARIANT="$variant" bash scripts/check_layout.sh "$results/6_final.odb"
step gate make --no-print-directory gate GATE_DB="$results/6_final.odb" GATE_DIR="build/gate/$variant"

if [ "$failures" -gt 0 ]; then
    echo "signoff: FAIL, $failures of 3 steps failed"
    exit 1
fi
echo "signoff: PASS"
