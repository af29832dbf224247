#!/usr/bin/env bash
# ==============================================================================
# run.sh                                Gate-level scan and reset simulations
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=${1:-}
edit=${2:-}
run=${3:-$mode}

pdk=${PDK_ROOT:-/opt/pdk}
db=${GATE_DB:-build/flow/results/ihp-sg13g2/sloe_pxp/base/6_final.odb}
out=${GATE_DIR:-build/gate}
dir=$out/$run
stepping=${GATE_STEPPING:-a}

cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "tb/sram_1p_model.sv"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "tb/sram_2p_model.sv"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

seconds() {
    awk "BEGIN { printf \"%.0f\", $2 - $1 }"
}

reason=""

# ==============================================================================
# Netlist and build
# ==============================================================================

# Writes $dir/netlist.v and $dir/chains.txt from the database, with the
# flip-flops renamed to the wrappers of flop_delay.v, and compiles the bench.
# Sets reason and fails when it cannot.
build() {
    local top=$1 bench=$2
    local tool
    for tool in openroad iverilog vvp timeout; do
        if ! command -v "$tool" >/dev/null; then
            reason="$tool is not installed"
            return 1
        fi
    done
    if [ ! -f "$db" ]; then
        reason="no database $db"
        return 1
    fi
    local model
    for model in "${models[@]}"; do
        if [ ! -f "$model" ]; then
            reason="no cell model $model"
            return 1
        fi
    done
    rm -rf "$dir"
    mkdir -p "$dir"

    local start
    start=$(date +%s.%N)
    if ! SLOE_DB=$db SLOE_EDIT=$edit SLOE_NETLIST=$dir/netlist.v SLOE_CHAINS=$dir/chains.txt \
            timeout 600 openroad -no_init -exit tb/gate/write_netlist.tcl >"$dir/netlist.log" 2>&1 \
            || [ ! -s "$dir/netlist.v" ] || [ ! -s "$dir/chains.txt" ]; then
        reason="netlist not written, see $dir/netlist.log"
        return 1
    fi
    netlist_time=$(seconds "$start" "$(date +%s.%N)")

    sed -E 's/^( +)sg13g2_(sdfrbpq_[12]) /\1sloe_gate_\2 /' "$dir/netlist.v" >"$dir/netlist_sim.v"
    local unwrapped
    unwrapped=$(grep -oE '^ +sg13g2_(s?df[a-z]*|dl[hl][a-z]*)_[0-9]+ ' "$dir/netlist_sim.v" | sort -u | tr -d ' ' | tr '\n' ' ')
    if [ -n "$unwrapped" ]; then
        reason="sequential cells without a wrapper in flop_delay.v: $unwrapped"
        return 1
    fi

    start=$(date +%s.%N)
    # The SRAM check package goes ahead of the bench that sets it
    if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$dir/$top.vvp" tb/sram_check.sv \
            "$bench" tb/gate/flop_delay.v "$dir/netlist_sim.v" "${models[@]}" >"$dir/compile.log" 2>&1; then
        reason="iverilog failed, see $dir/compile.log"
        return 1
    fi
    compile_time=$(seconds "$start" "$(date +%s.%N)")
}

# Runs the compiled bench with its plusargs into $dir/simulation.log
simulate() {
    local top=$1
    shift
    local start status
    start=$(date +%s.%N)
    timeout 1200 vvp -n "$dir/$top.vvp" "$@" >"$dir/simulation.log" 2>&1
    status=$?
    simulation_time=$(seconds "$start" "$(date +%s.%N)")
    if [ "$status" -eq 124 ]; then
        reason="simulation timed out after $simulation_time s"
        return 1
    elif [ "$status" -ne 0 ]; then
        reason="vvp exited with $status, see $dir/simulation.log"
        return 1
    fi
}

# ==============================================================================
# Scan flush
# ==============================================================================

scan() {
    if ! build scan_flush_tb tb/gate/scan_flush_tb.sv; then
        echo "FAIL gate_scan $reason"
        return 1
    fi

    # Lengths as the netlist gives them. A broken chain is simulated with the
    # flops that reach its scan output, so the flush shows the break too.
    local failures=0 chains=0 total=0 plusargs=()
    local word index length inverted origin text
    while read -r word index length inverted origin text; do
        if [ "$word" = flops ]; then
            total=$index
            if [ "$length" -ne "$index" ]; then
                echo "FAIL gate_scan $((index - length)) of $index scan flip-flops are on no chain"
                failures=$((failures + 1))
            fi
            continue
        fi
        chains=$((chains + 1))
        plusargs+=("+length$index=$length" "+invert$index=$inverted")
        if [ "$origin" = broken ]; then
            echo "FAIL gate_scan chain $index broken after $length flip-flops from scan_out[$index]: $text"
            failures=$((failures + 1))
        elif [ "$origin" != "scan_in[$index]" ]; then
            echo "FAIL gate_scan chain $index runs from $origin, $length flip-flops"
            failures=$((failures + 1))
        else
            echo "gate_scan: chain $index has $length flip-flops$([ "$inverted" = 1 ] && echo ", inverting")"
        fi
    done <"$dir/chains.txt"
    if [ "$chains" -ne 8 ]; then
        echo "FAIL gate_scan the netlist has $chains scan outputs, the bench drives 8"
        return 1
    fi

    if ! simulate scan_flush_tb "${plusargs[@]}"; then
        echo "FAIL gate_scan $reason"
        return 1
    fi
    grep -E "^(PASS|FAIL) gate_scan" "$dir/simulation.log"
    local passed
    passed=$(grep -c "^PASS gate_scan chain" "$dir/simulation.log")
    if ! grep -q "^gate_scan: done" "$dir/simulation.log"; then
        echo "FAIL gate_scan simulation ended early, see $dir/simulation.log"
        return 1
    fi
    if [ "$failures" -gt 0 ] || [ "$passed" -ne "$chains" ] || grep -q "^FAIL" "$dir/simulation.log"; then
        echo "FAIL gate_scan $((chains - passed)) of $chains chains wrong, see $dir/simulation.log"
        return 1
    fi
    echo "PASS gate_scan $chains chains of $total flip-flops return their patterns" \
        "(netlist $netlist_time s, compile $compile_time s, simulation $simulation_time s)"
}

# ==============================================================================
# Reset
# ==============================================================================

reset() {
    if ! build reset_tb tb/gate/reset_tb.sv; then
        echo "FAIL gate_reset $reason"
        return 1
    fi
    # The B stepping adds a STATUS read after the reset
    local verdicts=7
    case $stepping in
        a|A) ;;
        b|B) verdicts=8 ;;
        *)
            echo "FAIL gate_reset unknown stepping $stepping"
            return 1
            ;;
    esac
    if ! simulate reset_tb "+stepping=$stepping"; then
        echo "FAIL gate_reset $reason"
        return 1
    fi
    grep -E "^(PASS|FAIL) gate_reset|^resets released" "$dir/simulation.log"
    if ! grep -q "^gate_reset: done" "$dir/simulation.log"; then
        echo "FAIL gate_reset simulation ended early, see $dir/simulation.log"
        return 1
    fi
    if grep -q "^FAIL" "$dir/simulation.log" || [ "$(grep -c "^PASS gate_reset" "$dir/simulation.log")" -ne "$verdicts" ]; then
        echo "FAIL gate_reset outputs unknown after reset or SRAM ports active in it, see $dir/simulation.log"
        return 1
    fi
    echo "PASS gate_reset every control output known after reset, SRAM ports idle in it" \
        "(netlist $netlist_time s, compile $compile_time s, simulation $simulation_time s)"
}

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each case: name, check, stepping, and the verdict that it must print
cases=(
    "gate_scan_swapped      scan  a FAIL gate_scan chain 2 mismatch"
    "gate_scan_open         scan  a FAIL gate_scan chain 5 mismatch"
    "gate_reset_open        reset a FAIL gate_reset fill_rsp_ready is x"
    "gate_reset_sram_select reset a FAIL gate_reset SRAM port selected or unknown in core reset"
    "gate_reset_status_held reset b FAIL gate_reset STATUS read is"
)

bad_inputs() {
    local entry name check case_stepping expected pids=()
    for entry in "${cases[@]}"; do
        read -r name check case_stepping expected <<<"$entry"
        mkdir -p "$out"
        GATE_STEPPING=$case_stepping bash "$root/tb/gate/run.sh" "$check" "tests/cases/$name.tcl" "case_$name" \
            >"$out/case_$name.log" 2>&1 &
        pids+=($!)
    done

    local failures=0 index=0 status
    for entry in "${cases[@]}"; do
        read -r name check case_stepping expected <<<"$entry"
        wait "${pids[$index]}"
        status=$?
        index=$((index + 1))
        if [ "$status" -eq 0 ]; then
            echo "FAIL case $name passed, it must fail"
            failures=$((failures + 1))
        elif ! grep -qF "$expected" "$out/case_$name.log"; then
            echo "FAIL case $name failed without '$expected', see $out/case_$name.log"
            failures=$((failures + 1))
        else
            echo "PASS case $name: $(grep -F "$expected" "$out/case_$name.log" | head -1)"
        fi
    done
    [ "$failures" -eq 0 ]
}

case $mode in
    scan)  scan ;;
    reset) reset ;;
    cases) bad_inputs ;;
    *)
        echo "usage: $0 scan|reset [EDIT.tcl [RUN]] | cases" >&2
        exit 2
        ;;
esac
