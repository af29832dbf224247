#!/usr/bin/env bash
# ==============================================================================
# ci_flow.sh                            Flow to global placement, checks
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${FLOW_VARIANT:-base}
results=build/flow/results/ihp-sg13g2/sloe_pxp/$variant
settings=build/flow/objects/ihp-sg13g2/sloe_pxp/$variant/vars.tcl
logs=build/flow/ci/$variant
placed=$results/3_3_place_gp.odb
mkdir -p "$logs"

failures=0
fail() {
    echo "ci_flow: FAIL $*"
    failures=$((failures + 1))
}

# ==============================================================================
# Flow
# ==============================================================================

# Resizing and detailed placement are left to make signoff.
if ! make -f flow/flow.mk flow-gp flow-settings FLOW_VARIANT="$variant" >"$logs/flow.log" 2>&1; then
    tail -20 "$logs/flow.log"
    echo "ci_flow: FAIL flow did not reach global placement, see $logs/flow.log"
    exit 1
fi

# ==============================================================================
# Design checks
# ==============================================================================

# Reads the placed database with the slow corner and one mode's SDC, with an
# optional script that plants a fault first. Prints one verdict per rule.
design_checks() {
    local sdc=$1 edit=${2:-}
    SLOE_DB=$placed SLOE_MODE_SDC=$sdc SLOE_EDIT=$edit SLOE_VARS=$settings \
        timeout 1200 openroad -no_init -exit /dev/stdin <<'EOF'
set channel [open $::env(SLOE_VARS)]
regexp -line {^set env\(SLOW_LIB_FILES\) "(.*)"$} [read $channel] -> libraries
close $channel
foreach lib [subst -nocommands -nobackslashes $libraries] {
    read_liberty $lib
}
unset -nocomplain ::env(SLOE_FLOW)
read_db $::env(SLOE_DB)

# Cells that placement added are joined to the supplies only at detailed
# placement, so the database's own connection rules are applied first. A
# supply pin that no rule reaches still fails below.
global_connect
if {$::env(SLOE_EDIT) ne ""} {
    source $::env(SLOE_EDIT)
}
set block [ord::get_db_block]

# Constraints that match nothing show as warnings while the SDC is read.
if {[catch {read_sdc $::env(SLOE_MODE_SDC)} message]} {
    puts "FAIL sdc_read $message"
}

# Unconstrained endpoints. An endpoint fed only from a port that the SDC
# bounds with set_max_delay alone (a reset, a scan input) counts as
# constrained, as sign-off counts it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set open {}
foreach line [split $text "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        lappend open $name
        continue
    }
    set bounded 1
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        if {[get_name $start] ni {rst_n mrst_n} && ![string match scan_in* [get_name $start]]} {
            set bounded 0
        }
    }
    if {!$bounded} {
        lappend open $name
    }
}

# The cell behind a net, seen through buffers and inverters
proc driver_master {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)} [$master getName]]} {
            return [$master getName]
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Output ports that no timing check reaches, unless a tie cell drives them
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set port [get_ports -quiet [$bterm getName]]
    if {[llength [find_timing_paths -to $port -path_delay max -group_path_count 1]]} {
        continue
    }
    if {[string match sg13g2_tie* [driver_master [$bterm getNet]]]} {
        continue
    }
    lappend open [$bterm getName]
}
puts [expr {[llength $open] ? "FAIL endpoints [llength $open] unconstrained, first [lindex $open 0]" : "PASS endpoints every endpoint constrained"}]

# Macros: fixed, inside the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts [expr {[llength $illegal] ? "FAIL macros [llength $illegal] problems, first [lindex $illegal 0]" : "PASS macros [llength $macros] fixed inside the core, on the grid, apart"}]

# Supplies: every supply pin on a net of its kind, and each grid connected
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts [expr {[llength $open] ? "FAIL supplies [llength $open] supply pins open, first [lindex $open 0]" : "PASS supplies every supply pin connected"}]
# Globally placed cells stand off the rows, so the grid is judged on its own
# stripes, rails and macro pins. The routed layout's check covers the cells.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL grid $net: $message"
    } else {
        puts "PASS grid $net connected"
    }
}
EOF
}

# Verdicts from a design check log: SDC warnings about missing objects and
# unconstrained endpoints count as failures.
judge_design() {
    local log=$1
    local found=0
    if grep -E "\[WARNING STA-[0-9]+\].*(not found|no valid objects|no matches)" "$log" >/dev/null; then
        echo "FAIL sdc_match $(grep -cE "\[WARNING STA-[0-9]+\].*(not found|no valid objects|no matches)" "$log") constraints match nothing"
        found=1
    else
        echo "PASS sdc_match every constraint matches"
    fi
    grep -E "^(PASS|FAIL) (endpoints|macros|supplies|grid|sdc_read)" "$log"
    if grep -qE "^FAIL " "$log" || ! grep -q "^PASS grid VSS" "$log"; then
        found=1
    fi
    return $found
}

for mode in func shift; do
    log=$logs/design_$mode.log
    design_checks "constraints/sloe_pxp_$mode.sdc" >"$log" 2>&1
    echo "== design checks, $mode mode"
    judge_design "$log" || fail "design checks in $mode mode, see $log"
done

# ==============================================================================
# Floorplan, scan and spare checks
# ==============================================================================

# Each takes extra NAME=VALUE settings, which override the defaults.
run_floorplan_check() {
    env SLOE_PLACED="$placed" SLOE_FLOORPLAN="$results/2_floorplan.odb" SLOE_SETTINGS="$settings" SLOE_GLOBAL_PLACEMENT=1 "$@" \
        timeout 1200 openroad -no_init -exit scripts/check_floorplan.tcl
}

run_spare_check() {
    env SLOE_PLACED="$placed" "$@" timeout 1200 openroad -no_init -exit scripts/check_spares.tcl
}

run_reset_check() {
    env SLOE_DB="$placed" SLOE_VARS="$settings" "$@" timeout 1200 openroad -no_init -exit scripts/check_reset_boundary.tcl
}

echo "== check_floorplan"
run_floorplan_check >"$logs/check_floorplan.log" 2>&1 || fail "check_floorplan, see $logs/check_floorplan.log"
grep -E "^(PASS|FAIL)" "$logs/check_floorplan.log"

echo "== check_spares"
run_spare_check SLOE_SPARE_MAP="$logs/spare_map.pgm" >"$logs/check_spares.log" 2>&1 \
    || fail "check_spares, see $logs/check_spares.log"
grep -E "^(PASS|FAIL)" "$logs/check_spares.log"

# The fill boundary's resets. A failure listed in signoff/pending is reported
# as open and does not stop the landing, as sign-off treats its own rows.
echo "== check_reset_boundary"
if run_reset_check >"$logs/check_reset_boundary.log" 2>&1; then
    grep -E "^(PASS|FAIL)" "$logs/check_reset_boundary.log"
elif grep -qE "^FAIL " "$logs/check_reset_boundary.log" && grep -q "^reset_boundary " signoff/pending; then
    grep -E "^(PASS|FAIL)" "$logs/check_reset_boundary.log"
    echo "OPEN reset_boundary, listed in signoff/pending"
else
    tail -5 "$logs/check_reset_boundary.log"
    fail "check_reset_boundary, see $logs/check_reset_boundary.log"
fi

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

judge_case() {
    local sdc=$1 edit=$2 log=$3
    design_checks "$sdc" "$edit" >"$log.raw" 2>&1
    judge_design "$log.raw"
}

echo "== bad inputs"
expect_failure pin_order_moved pin_order run_floorplan_check SLOE_PIN_ORDER=tests/cases/pin_order_moved.tcl
expect_failure routing_layers routing_layers run_floorplan_check SLOE_SETTINGS=tests/cases/settings_top_layer.tcl
expect_failure spares_line_removed reach run_spare_check SLOE_EDIT=tests/cases/spares_line_removed.tcl
expect_failure reset_engine_clear_async core_reset_flops run_reset_check SLOE_EDIT=tests/cases/reset_engine_clear_async.tcl
expect_failure sdc_unmatched sdc_match judge_case tests/cases/sdc_unmatched.sdc "" "$logs/case_sdc_unmatched"
expect_failure sdc_unconstrained endpoints judge_case tests/cases/sdc_unconstrained.sdc "" "$logs/case_sdc_unconstrained"
expect_failure macro_overlap macros judge_case constraints/sloe_pxp_func.sdc tests/cases/macro_overlap.tcl "$logs/case_macro_overlap"
expect_failure supply_open supplies judge_case constraints/sloe_pxp_func.sdc tests/cases/supply_open.tcl "$logs/case_supply_open"
expect_failure grid_vias_removed grid judge_case constraints/sloe_pxp_func.sdc tests/cases/grid_vias_removed.tcl "$logs/case_grid_vias_removed"

# ==============================================================================
# Early sign-off
# ==============================================================================

echo "== signoff --early"
if [ ! -f signoff/sloe_pxp.toml ]; then
    fail "signoff/sloe_pxp.toml is missing"
elif ! signoff run signoff/sloe_pxp.toml --early "$placed" >"$logs/signoff_early.log" 2>&1; then
    tail -30 "$logs/signoff_early.log"
    fail "signoff --early, see $logs/signoff_early.log"
else
    tail -3 "$logs/signoff_early.log"
fi

if [ "$failures" -gt 0 ]; then
    echo "ci_flow: FAIL, $failures failed"
    exit 1
fi
echo "ci_flow: PASS"
