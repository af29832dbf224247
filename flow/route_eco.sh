#!/usr/bin/env bash
# ==============================================================================
# route_eco.sh                          Repair rounds after detailed routing
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

input=${FLOW_VARIANT:-base}
work=${FLOW_WORK:-$root/build/flow}
cores=${FLOW_CORES:-10}
rounds=${FLOW_ECO_ROUNDS:-3}
gain=${FLOW_ECO_GAIN:-0.010}
jobs=${SIGNOFF_JOBS:-$cores}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

eco=$work/eco
mkdir -p "$eco"

results() { echo "$work/results/ihp-sg13g2/sloe_pxp/$1"; }
logs()    { echo "$work/logs/ihp-sg13g2/sloe_pxp/$1"; }
spefs()   { echo "$root/build/signoff/parasitics_$1/parasitics"; }

orfs() {
    local variant=$1
    shift
    (cd "$work" && env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory \
        -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" \
        FLOW_VARIANT="$variant" NUM_CORES="$cores" "$@")
}

# ==============================================================================
# Figures
# ==============================================================================

keys="setup_wns_ns setup_tns_ns setup_endpoints hold_wns_slow_ns hold_wns_fast_ns hold_endpoints slew_pins capacitance_pins clock_spread_ns clock_early_leaves"

# figure FILE KEY: one number of a figures file. A missing file, key or
# number stops the run.
figure() {
    local value
    value=$(awk -v key="$2" '$1 == key { print $2 }' "$1" 2>/dev/null)
    if [[ ! $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "route_eco: FAIL no figure $2 in $1" >&2
        return 1
    fi
    echo "$value"
}

# check_figures FILE: every key present and numeric
check_figures() {
    local key
    for key in $keys; do
        figure "$1" "$key" >/dev/null || return 1
    done
}

# gained NEW OLD: the newer variant's figures are better. Setup WNS must rise
# by the gain, or stay within it while the count of failing endpoints, pins
# and early clock leaves falls. Hold WNS may not fall by more than the gain at
# any corner, and slew and capacitance misses may not rise.
gained() {
    local new=$1 old=$2 key
    check_figures "$new" && check_figures "$old" || return 2
    for key in hold_wns_slow_ns hold_wns_fast_ns; do
        awk -v n="$(figure "$new" $key)" -v o="$(figure "$old" $key)" -v g="$gain" 'BEGIN { exit !(n >= o - g) }' || return 1
    done
    local new_limits=$(($(figure "$new" slew_pins) + $(figure "$new" capacitance_pins)))
    local old_limits=$(($(figure "$old" slew_pins) + $(figure "$old" capacitance_pins)))
    [ "$new_limits" -le "$old_limits" ] || return 1
    local new_misses=$((new_limits + $(figure "$new" setup_endpoints) + $(figure "$new" hold_endpoints) + $(figure "$new" clock_early_leaves)))
    local old_misses=$((old_limits + $(figure "$old" setup_endpoints) + $(figure "$old" hold_endpoints) + $(figure "$old" clock_early_leaves)))
    awk -v n="$(figure "$new" setup_wns_ns)" -v o="$(figure "$old" setup_wns_ns)" -v g="$gain" \
        -v nm="$new_misses" -v om="$old_misses" \
        'BEGIN { exit !(n >= o + g || (n >= o - g && nm < om)) }'
}

# clean FILE: nothing left to repair
clean() {
    local key
    for key in setup_endpoints hold_endpoints slew_pins capacitance_pins clock_early_leaves; do
        [ "$(figure "$1" $key)" -eq 0 ] || return 1
    done
}

# measure VARIANT: sign-off's extraction of the variant, then its figures
measure() {
    local variant=$1 out=$root/build/signoff/parasitics_$1
    local figures=$eco/$variant.figures
    if [ -r "$figures" ] && [ "$figures" -nt "$(results "$variant")/6_final.odb" ]; then
        return 0
    fi
    echo "route_eco: $variant, sign-off extraction"
    if ! signoff run signoff/sloe_pxp.toml --only parasitics -D variant="$variant" -j "$jobs" \
            --out "$out" >"$eco/$variant.parasitics.log" 2>&1 \
            || ! grep -q "^PASS  parasitics" "$eco/$variant.parasitics.log"; then
        tail -5 "$eco/$variant.parasitics.log"
        echo "route_eco: FAIL sign-off extraction of $variant, see $eco/$variant.parasitics.log"
        exit 1
    fi
    rm -f "$figures"
    SLOE_ECO_DB=$(results "$variant")/6_final.odb SLOE_ECO_SPEF=$(spefs "$variant") \
        SLOE_ECO_FIGURES=$figures orfs "$variant" run RUN_SCRIPT="$root/flow/route_eco_figures.tcl" \
        RUN_LOG_NAME_STEM=6_eco_figures >/dev/null
    check_figures "$figures" || exit 1
    echo "route_eco: $variant, $(tr '\n' ' ' <"$figures")"
}

# ==============================================================================
# Bad inputs
# ==============================================================================

# The figures reader and the wire replay must each refuse their bad input
# before any round relies on them.
if check_figures tests/cases/eco_figures_truncated.txt 2>/dev/null; then
    echo "route_eco: FAIL tests/cases/eco_figures_truncated.txt was read as complete"
    exit 1
fi
case_log=$eco/case_diagonal_wire.log
SLOE_ECO_CASE_DB=$(results "$input")/6_final.odb timeout 600 openroad -no_init -no_splash -threads 1 \
    -exit /dev/stdin >"$case_log" 2>&1 <<'EOF' || true
read_db $::env(SLOE_ECO_CASE_DB)
source flow/route_eco_wires.tcl
set block [ord::get_db_block]
puts "diagonal before [llength [diagonal_nets $block]]"
source tests/cases/eco_diagonal_wire.tcl
puts "diagonal after [lmap net [diagonal_nets $block] {$net getName}]"
EOF
if ! grep -qx "diagonal after eco_case_diagonal" "$case_log"; then
    echo "route_eco: FAIL the wire replay missed tests/cases/eco_diagonal_wire.tcl, see $case_log"
    exit 1
fi
echo "route_eco: bad inputs refused, $(grep "^diagonal before" "$case_log")"

# ==============================================================================
# Rounds
# ==============================================================================

chosen=$input
previous=
measure "$input"
for ((round = 1; round <= rounds; round++)); do
    if clean "$eco/$chosen.figures"; then
        echo "route_eco: $chosen has nothing left to repair"
        break
    fi

    variant=${input}_eco$round
    from=$(results "$chosen")
    to=$(results "$variant")
    mkdir -p "$to" "$(logs "$variant")"
    rm -f "$to/6_1_fill.odb" "$to/6_final.odb" "$to/6_final.gds" "$to/6_final_filled.gds"
    # Sign-off and the layout checks read these beside the final database.
    cp -p "$(results "$input")/1_2_yosys.v" "$(results "$input")/2_floorplan.odb" "$to/"

    echo "route_eco: round $round, $chosen to $variant"
    started=$(date +%s)
    if ! SLOE_ECO_DB=$from/6_final.odb SLOE_ECO_SDC=$from/6_final.sdc SLOE_ECO_SPEF=$(spefs "$chosen") \
            SLOE_ECO_LOG=$(logs "$variant")/6_0_eco.log \
            orfs "$variant" run RUN_SCRIPT="$root/flow/route_eco.tcl" RUN_LOG_NAME_STEM=6_0_eco >/dev/null \
            || ! orfs "$variant" do-6_report do-gds >"$(logs "$variant")/6_eco_finish.log" 2>&1; then
        grep "route_eco:" "$(logs "$variant")/6_0_eco.log" | tail -20 || true
        echo "route_eco: FAIL round $round, see $(logs "$variant")"
        exit 1
    fi
    cp -p "$to/6_1_fill.sdc" "$to/6_final.sdc"
    grep -E "^route_eco: [0-9]+ (cells|nets|antenna)|^route_eco: round took" "$(logs "$variant")/6_0_eco.log"

    measure "$variant"
    echo "route_eco: round $round took $((($(date +%s) - started) / 60)) min"
    if gained "$eco/$variant.figures" "$eco/$chosen.figures"; then
        previous=$chosen
        chosen=$variant
    else
        status=$?
        [ "$status" -eq 1 ] || exit 1
        echo "route_eco: round $round gained nothing over $chosen, which stays"
        break
    fi
done

echo "$chosen" >"$eco/$input.variant"
echo "route_eco: $chosen is the result of $input${previous:+, after $previous}"
