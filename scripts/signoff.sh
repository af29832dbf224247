#!/usr/bin/env bash
# ==============================================================================
# signoff.sh                 Sign-off of both steppings, checks and hand-off
# ==============================================================================

# FLOW_VARIANT names A's routed result (the last repair round). The B
# stepping is cut from it by the metal ECOs of eco/, then both steppings are
# signed off, checked and handed off. Every step runs, whatever an earlier
# one gave, and the script fails if any step failed. Each step starts as soon
# as what it reads is built: A's sign-off, layout checks, gate-level benches
# and views beside B's metal ECOs, and B's sign-off, benches, XOR and views
# once B's layout is written, beside what of A is still running.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${FLOW_VARIANT:-base}
stepping_b=${ECO_VARIANT:-b}
cores=${FLOW_CORES:-4}
jobs=${SIGNOFF_JOBS:-6}
results=build/flow/results/ihp-sg13g2/sloe_pxp/$variant
results_b=build/flow/results/ihp-sg13g2/sloe_pxp/$stepping_b
logs=build/signoff/steps_$variant
mkdir -p "$logs"

steps=()
# start NAME COMMAND...: one step in the background, its log in $logs
start() {
    local name=$1
    shift
    echo "== $name started $(date -u +%H:%M:%S)"
    rm -f "$logs/$name.status"
    ( "$@" >"$logs/$name.log" 2>&1; echo $? >"$logs/$name.status" ) &
    eval "pid_$name=\$!"
    steps+=("$name")
}

# finish: wait for every started step and print each one's verdict
failures=0
opened=()
finish() {
    wait
    local name status
    for name in "${steps[@]}"; do
        status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
        if [ "$status" = 0 ]; then
            echo "== $name passed"
            tail -3 "$logs/$name.log"
            if grep -qE "^(OPEN |SIGNOFF OPEN)" "$logs/$name.log"; then
                opened+=("$name")
            fi
        else
            echo "== $name FAILED (status $status)"
            tail -30 "$logs/$name.log"
            echo "signoff: FAIL $name, see $logs/$name.log"
            failures=$((failures + 1))
        fi
    done
}

# ==============================================================================
# What reads A's routed database only, and B's layout from it
# ==============================================================================

# The command empties its output folder, so each run gets one of its own.
start layout_b make --no-print-directory flow-b ECO_FROM="$variant" ECO_VARIANT="$stepping_b" ECO_CORES="$cores"
start signoff_a signoff run signoff/sloe_pxp.toml -D variant="$variant" -j "$jobs" --record \
    --out "build/signoff/full_$variant"
start layout_a env FLOW_VARIANT="$variant" bash scripts/check_layout.sh "$results/6_final.odb"
start gate_a make --no-print-directory gate GATE_DB="$results/6_final.odb" GATE_DIR="build/gate/$variant" \
    GATE_STEPPING=a
start handoff_a make --no-print-directory handoff FLOW_VARIANT="$variant"

# ==============================================================================
# What reads B's layout, once it is written
# ==============================================================================

wait "$pid_layout_b"
echo "== layout_b ended $(date -u +%H:%M:%S)"
start signoff_b signoff run signoff/sloe_pxp_b.toml -D variant="$stepping_b" -D a="$variant" -j "$jobs" --record \
    --out "build/signoff/full_$stepping_b"
start gate_b make --no-print-directory gate GATE_DB="$results_b/6_final.odb" GATE_DIR="build/gate/$stepping_b" \
    GATE_STEPPING=b
start xor_base make --no-print-directory check-b ECO_FROM="$variant" ECO_VARIANT="$stepping_b"
start handoff_b make --no-print-directory handoff FLOW_VARIANT="$stepping_b"

# ==============================================================================
# Power breakdown of each sign-off, once it has ended
# ==============================================================================

# after STEP COMMAND...: the command once STEP has written its status
after() {
    local step=$1
    shift
    while [ ! -e "$logs/$step.status" ]; do sleep 20; done
    "$@"
}

start power_a after signoff_a make --no-print-directory power power-cases POWER_SIGNOFF="build/signoff/full_$variant"
start power_b after signoff_b make --no-print-directory power power-cases POWER_SIGNOFF="build/signoff/full_$stepping_b"
finish
total=${#steps[@]}

if [ "$failures" -gt 0 ]; then
    echo "signoff: FAIL, $failures of $total steps failed"
    exit 1
fi
# A step that passed with items open on signoff/pending (sign-off's SIGNOFF
# OPEN, a project check's OPEN) leaves the whole open, not passed.
if [ "${#opened[@]}" -gt 0 ]; then
    echo "signoff: OPEN, $total of $total steps ran clean but for items listed in signoff/pending: ${opened[*]}"
    exit 0
fi
echo "signoff: PASS, $total of $total steps"
