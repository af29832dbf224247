#!/bin/sh
# ----------------------------------------------------------------------------
# run_core_tb.sh   Build and run the core unit test
# ----------------------------------------------------------------------------
#
# Usage: tb/unit/run_core_tb.sh [--swap RTL_FILE REPLACEMENT] [RUN ...]
# With --swap, one RTL file is replaced, which the bad-input cases use.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rtl_core/unit
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

swap_from=""
swap_to=""
if [ "${1:-}" = "--swap" ]; then
    swap_from=$root/$2
    swap_to=$root/$3
    shift 3
fi

runs=${*:-"errors random+seed=1 random+seed=2 reset memreset s1 s2 s8"}

sources="$root/tb/unit/texel_model_pkg.sv $root/rtl/sloe_pxp_pkg.sv"
for file in "$root"/rtl/*.sv; do
    case $file in
        */sloe_pxp_pkg.sv) ;;
        "$swap_from") sources="$sources $swap_to" ;;
        *) sources="$sources $file" ;;
    esac
done

models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

mkdir -p "$out"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module core_tb -Mdir "$out/obj" -o core_tb \
    $sources $models "$root/tb/unit/core_tb.sv" > "$out/build.log" 2>&1 || {
    echo "build failed, see $out/build.log"
    exit 1
}

status=0
for run in $runs; do
    args=$(echo "+test=$run" | sed 's/+seed/ +seed/')
    log=$out/$(echo "$run" | tr '+=' '__').log
    timeout 600 "$out/obj/core_tb" $args > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "PASS $run $(grep FIGURE "$log" || true)"
    else
        echo "FAIL $run (see $log)"
        status=1
    fi
done
exit $status
