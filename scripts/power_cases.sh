#!/usr/bin/env bash
# ==============================================================================
# power_cases.sh                        Power breakdown on good and bad inputs
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
signoff=$(realpath "${1:?usage: power_cases.sh SIGNOFF_DIR OUT_DIR}")
out=${2:?usage: power_cases.sh SIGNOFF_DIR OUT_DIR}
python=${PYTHON_EXE:-python3}
cases=$root/tests/cases
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
verdict() {
    if [ "$1" = ok ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# copy NAME: links to the good sign-off output, one of which the case replaces
copy() {
    mkdir -p "$out/$1/power"
    ln -s "$signoff/activity" "$signoff/layout" "$signoff/report.json" "$out/$1/"
    ln -s "$signoff/power/power.tcl" "$signoff/power/instances.tsv" "$out/$1/power/"
}

# case NAME EXPECTED: the breakdown must fail and print the line
case_fails() {
    "$python" "$root/scripts/power_breakdown.py" "$out/$1" >"$out/$1.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -q "^FAIL .*$2" "$out/$1.log"; then
        verdict ok "case $1 fails: $(grep -m1 '^FAIL' "$out/$1.log")"
    else
        verdict bad "case $1 exited $status without FAIL $2, see $out/$1.log"
    fi
}

# ==============================================================================
# The sign-off output as it is
# ==============================================================================

"$python" "$root/scripts/power_breakdown.py" "$signoff" >"$out/good.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q "^PASS" "$out/good.log"; then
    verdict ok "good, $(grep -m1 '^PASS' "$out/good.log")"
else
    verdict bad "good exited $status, see $out/good.log"
fi

# ==============================================================================
# Bad copies
# ==============================================================================

copy instances_truncated
rm "$out/instances_truncated/power/instances.tsv"
awk -f "$cases/power_instances_truncated.awk" "$signoff/power/instances.tsv" \
    >"$out/instances_truncated/power/instances.tsv"
case_fails instances_truncated "instances.tsv:100001: unparsed line"

copy figure_missing
rm "$out/figure_missing/report.json"
sed -f "$cases/power_figure_missing.sed" "$signoff/report.json" >"$out/figure_missing/report.json"
case_fails figure_missing "lacks leakage_power_mw"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
