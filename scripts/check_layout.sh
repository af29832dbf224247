#!/usr/bin/env bash
# ==============================================================================
# check_layout.sh                       Project checks of a routed layout
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${FLOW_VARIANT:-base}
results=build/flow/results/ihp-sg13g2/sloe_pxp/$variant
settings=build/flow/objects/ihp-sg13g2/sloe_pxp/$variant/vars.tcl
logs=build/flow/checks/$variant
layout=${1:-$results/6_final.odb}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$logs"

if [ ! -r "$settings" ]; then
    echo "check_layout: FAIL no $settings, make -f flow/flow.mk flow-settings FLOW_VARIANT=$variant writes it"
    exit 1
fi
for file in "$layout" "$results/2_floorplan.odb"; do
    if [ ! -r "$file" ]; then
        echo "check_layout: FAIL cannot read $file"
        exit 1
    fi
done

# The SPEF that the final stage writes beside its database, when there is one
spef=${layout%.odb}.spef
[ -r "$spef" ] || spef=

failures=0
fail() {
    echo "check_layout: FAIL $*"
    failures=$((failures + 1))
}

# open_or_fail NAME: a check that ran to its verdict and failed is open if
# its row stands in signoff/pending (status 0). A check without its verdict
# line (a crash, a time-out) or without a row fails (status 1).
opens=0
open_or_fail() {
    local name=$1
    if grep -qE "^check_$name: FAIL, [0-9]+ failed$" "$logs/check_$name.log" && grep -q "^$name " signoff/pending; then
        echo "OPEN $name, listed in signoff/pending"
        opens=$((opens + 1))
        return 0
    fi
    fail "check_$name, see $logs/check_$name.log"
    return 1
}

# run_check SCRIPT NAME=VALUE...: one check script on the layout
run_check() {
    local script=$1
    shift
    env SLOE_PLACED="$layout" SLOE_DB="$layout" SLOE_VARS="$settings" "$@" \
        timeout 1200 openroad -no_init -threads 1 -exit "scripts/$script.tcl"
}

# ==============================================================================
# Checks of the layout
# ==============================================================================

# show_check SCRIPT NAME=VALUE...: run_check with a log, printing the verdicts
show_check() {
    local script=$1
    local log=$logs/$script.log
    echo "== $script"
    run_check "$@" >"$log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL)" "$log" || tail -5 "$log"
    return $status
}

show_check check_floorplan SLOE_FLOORPLAN="$results/2_floorplan.odb" SLOE_SETTINGS="$settings" \
    || fail "check_floorplan, see $logs/check_floorplan.log"
show_check check_spares || fail "check_spares, see $logs/check_spares.log"

# A reset boundary failure listed in signoff/pending is reported as open.
show_check check_reset_boundary || open_or_fail reset_boundary

# The B-stepping paths, open while listed in signoff/pending
b_open=
if ! show_check check_b_paths SLOE_SPEF="$spef" && open_or_fail b_paths; then
    b_open=1
fi

# The clock tree, open while listed in signoff/pending
show_check check_clock_tree SLOE_SPEF="$spef" || open_or_fail clock_tree
show_check check_grid || fail "check_grid, see $logs/check_grid.log"

# ==============================================================================
# Every check fails on its bad input
# ==============================================================================

# expect_failure NAME RULE COMMAND...: the command must fail and print FAIL RULE.
expect_failure() {
    local name=$1 rule=$2
    shift 2
    local log=$logs/case_$name.log
    if "$@" >"$log" 2>&1; then
        fail "case $name passed, it must fail"
    elif ! grep -qE "^FAIL $rule" "$log"; then
        fail "case $name failed without FAIL $rule, see $log"
    else
        echo "PASS case $name fails on $rule"
    fi
}

# The clock case runs without the SPEF, which does not know its new nets.
echo "== bad inputs"
expect_failure clock_macro_late clock_macros_clk run_check check_clock_tree SLOE_EDIT=tests/cases/clock_macro_late.tcl
expect_failure grid_metal3_stripe grid_layers run_check check_grid SLOE_EDIT=tests/cases/grid_metal3_stripe.tcl
expect_failure wire_top_metal routed_layers run_check check_floorplan SLOE_FLOORPLAN="$results/2_floorplan.odb" \
    SLOE_SETTINGS="$settings" SLOE_EDIT=tests/cases/wire_top_metal.tcl

# The B-path edits need the provisions in the database.
if [ -z "$b_open" ]; then
    expect_failure b_paths_flag_delayed b_range run_check check_b_paths SLOE_EDIT=tests/cases/b_paths_flag_delayed.tcl
    expect_failure b_paths_round_delayed b_round run_check check_b_paths SLOE_EDIT=tests/cases/b_paths_round_delayed.tcl
else
    echo "SKIP case b_paths_*, because check_b_paths itself is open on this layout"
fi

if [ "$failures" -gt 0 ]; then
    echo "check_layout: FAIL, $failures failed"
    exit 1
fi
if [ "$opens" -gt 0 ]; then
    echo "check_layout: OPEN, $opens checks fail only on items listed in signoff/pending"
    exit 0
fi
echo "check_layout: PASS"
