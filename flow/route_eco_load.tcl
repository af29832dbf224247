# ==============================================================================
# route_eco_load.tcl                    Routed design with sign-off parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLOE_ECO_DB)

set ::clock_tree_built 1
read_sdc $::env(SLOE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Sign-off's own extraction, one file for each of the flow's corners
proc read_signoff_spef {} {
    set names {slow slow_1p08V_125C fast fast_1p32V_m40C}
    foreach corner $::env(CORNERS) {
        set spef $::env(SLOE_ECO_SPEF)/[dict get $names $corner].spef
        if {![file readable $spef]} {
            error "route_eco: no sign-off SPEF $spef"
        }
        read_spef -corner $corner $spef
    }
}

read_signoff_spef

# ==============================================================================
# Clock leaves
# ==============================================================================

# A leaf of clk is a net that a leaf buffer of the tree (flow/cts_tree.tcl)
# drives. The extracted tree spreads wider than its global route, so a leaf
# whose earliest sink arrives more than clock_tolerance ns before the latest
# sink of clk is early, and the round puts a delay cell ahead of its buffer.
set ::clock_tolerance 0.30

# Late arrival of a pin at the slowest corner, in ns
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest -1
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [expr {$latest * 1e9}]
}

# Leaf buffer, earliest and latest sink of every leaf of clk
proc clock_leaf_times {block} {
    sta::find_timing_cmd 1
    set times {}
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_(leaf|sram)_[0-9]+$} [$inst getName]]} {
            continue
        }
        set arrivals [lmap pin [get_pins -of_objects [get_nets [[[$inst getFirstOutput] getNet] getName]]             -filter "direction == input"] {clock_arrival $pin}]
        lappend times [list $inst [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    if {![llength $times]} {
        error "route_eco: no leaf buffer of clk"
    }
    return $times
}

proc clock_early_leaves {times} {
    set latest [tcl::mathfunc::max {*}[lmap item $times {lindex $item 2}]]
    return [lmap item $times {expr {[lindex $item 1] < $latest - $::clock_tolerance ? $item : [continue]}}]
}

# ==============================================================================
# Figures
# ==============================================================================

# Setup at the slow corner, hold at each corner, and the slew and capacitance
# misses of all corners, as key and value lines.
proc eco_figures {title {file ""}} {
    set figures [dict create]
    dict set figures setup_wns_ns [format %.3f [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene slow] max] * 1e9)}]]
    dict set figures setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    foreach corner $::env(CORNERS) {
        dict set figures hold_wns_${corner}_ns [format %.3f [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9)}]]
    }
    dict set figures hold_endpoints [sta::endpoint_violation_count min]
    dict set figures slew_pins [sta::max_slew_violation_count]
    dict set figures capacitance_pins [sta::max_capacitance_violation_count]
    set times [clock_leaf_times [ord::get_db_block]]
    dict set figures clock_spread_ns [format %.3f [expr {[tcl::mathfunc::max {*}[lmap item $times {lindex $item 2}]]
        - [tcl::mathfunc::min {*}[lmap item $times {lindex $item 1}]]}]]
    dict set figures clock_early_leaves [llength [clock_early_leaves $times]]

    dict for {key value} $figures {
        puts [format "route_eco: %-28s %-18s %s" $title $key $value]
    }
    if {$file ne ""} {
        set handle [open $file w]
        dict for {key value} $figures {
            puts $handle "$key $value"
        }
        close $handle
    }
    return $figures
}
