#!/usr/bin/env bash
# ==============================================================================
# colour_cases.sh                       Colour copy testbench on bad RTL
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:?usage: colour_cases.sh OUT_DIR}")
cd "$root"
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# Each patch is applied to its own copy of the RTL, and its '# run:' lines,
# plusargs and the line that the log must hold, are judged by the
# testbench's case runner
for patch in tests/cases/colour_*.patch; do
    name=$(basename "$patch" .patch)
    dir=$out/$name
    mkdir -p "$dir"
    cp -r rtl "$dir/"
    if ! patch -s -p1 -d "$dir" <"$patch" >"$dir/patch.log" 2>&1; then
        echo "FAIL $name, the patch does not apply, see $dir/patch.log"
        failed=$((failed + 1))
        continue
    fi

    files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$dir")
    if ! make --no-print-directory extra-bench RTL_FILES="$files" EXTRA_DIR="$dir" >"$dir/build.log" 2>&1; then
        echo "FAIL $name, the testbench does not build, see $dir/build.log"
        failed=$((failed + 1))
        continue
    fi

    sed -n 's/^# run: //p' "$patch" >"$dir/cases.txt"
    bash tb/bench_cases.sh "$dir/colour_reset_tb" "$dir/cases.txt" "$dir/runs" >"$dir/cases.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' "$dir/cases.log" | sed "s/^\(PASS\|FAIL\) /\1 $name: /"
    case_passed=$(grep -c '^PASS ' "$dir/cases.log")
    case_failed=$(grep -c '^FAIL ' "$dir/cases.log")
    if [ "$status" -ne 0 ] && [ "$case_failed" -eq 0 ]; then
        echo "FAIL $name, the case runner exited $status, see $dir/cases.log"
        case_failed=1
    fi
    passed=$((passed + case_passed))
    failed=$((failed + case_failed))
done

if [ $((passed + failed)) -eq 0 ]; then
    echo "FAIL no case under tests/cases/colour_*.patch"
    failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
