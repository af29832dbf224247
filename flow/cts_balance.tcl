# ==============================================================================
# cts_balance.tcl                       Drive strengths of the clk tree
# ==============================================================================

# The tree has the same stages to every sink, but its nets differ in length
# and load, so the branches arrive apart by a few tenths of a nanosecond.
# Each pass times the sinks and steps the drivers of one level of the tree
# up or down one size, towards the median arrival. No cell is added.
set balance_levels    {region local unit leaf leaf}
set balance_tolerance 0.04
set balance_ladder    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_smallest  [dict create region sg13g2_buf_4 local sg13g2_buf_4 unit sg13g2_buf_1 leaf sg13g2_buf_2 sram sg13g2_buf_4]

set block [ord::get_db_block]

# Routed estimate
# The upper nets of the tree cross the macro rows, which the placement
# estimate does not see, so the sinks are timed on a global route.
source $::env(SLOE_ROOT)/flow/cts_route.tcl

# Tree levels by name, and the leaves below each driver
proc sloe_level {inst} {
    set name [$inst getName]
    if {[string match clkbuf_region_* $name]} {
        return region
    } elseif {[string match clkbuf_local_* $name]} {
        return local
    } elseif {[string match clkbuf_sram_unit_* $name] || [string match clkbuf_unit_* $name]} {
        return unit
    } elseif {[string match clkbuf_sram_* $name]} {
        return sram
    } elseif {[regexp {^clkbuf_leaf_[0-9]+$} $name]} {
        return leaf
    }
    return ""
}

proc sloe_below {inst} {
    set leaves {}
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set level [sloe_level $load]
        if {$level in {leaf sram}} {
            lappend leaves $load
        } elseif {$level ne "" || [string match sg13g2_*lgcp* [[$load getMaster] getName]]} {
            lappend leaves {*}[sloe_below $load]
        }
    }
    return $leaves
}

set drivers [dict create region {} local {} unit {} leaf {}]
set below [dict create]
foreach inst [$block getInsts] {
    set level [sloe_level $inst]
    if {$level eq ""} {
        continue
    }
    if {$level eq "sram"} {
        set level leaf
    }
    dict lappend drivers $level $inst
    dict set below [$inst getName] [expr {$level eq "leaf" ? [list $inst] : [sloe_below $inst]}]
}

sloe_clock_estimate
set pass 0
foreach level $balance_levels {
    incr pass
    if {$pass > 1} {
        detailed_placement
        sloe_clock_estimate
    }
    sta::find_timing_cmd 1

    # Mean sink arrival of each leaf
    set leaf_time [dict create]
    foreach leaf [dict get $drivers leaf] {
        set sum 0.0
        set count 0
        foreach pin [get_pins -of_objects [get_nets [[[$leaf getFirstOutput] getNet] getName]] -filter "direction == input"] {
            set sum [expr {$sum + [sloe_clock_arrival $pin]}]
            incr count
        }
        dict set leaf_time [$leaf getName] [expr {$sum / $count}]
    }
    set times [lsort -real [dict values $leaf_time]]
    set target [lindex $times [expr {[llength $times] / 2}]]

    set up 0
    set down 0
    foreach inst [dict get $drivers $level] {
        # A clock gate is weak, and larger leaves behind it only load it more
        set feed [[[$inst findITerm A] getNet] getFirstOutput]
        if {$feed ne "NULL" && [string match sg13g2_*lgcp* [[[$feed getInst] getMaster] getName]]} {
            continue
        }
        set sum 0.0
        foreach leaf [dict get $below [$inst getName]] {
            set sum [expr {$sum + [dict get $leaf_time [$leaf getName]]}]
        }
        set mean [expr {$sum / [llength [dict get $below [$inst getName]]]}]
        set size [lsearch $balance_ladder [[$inst getMaster] getName]]
        set smallest [lsearch $balance_ladder [dict get $balance_smallest [sloe_level $inst]]]
        set largest [expr {[llength $balance_ladder] - 1}]
        if {$mean > $target + $balance_tolerance && $size < $largest} {
            incr size
            incr up
        } elseif {$mean < $target - $balance_tolerance && $size > $smallest} {
            incr size -1
            incr down
        } else {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $balance_ladder $size]]
    }
    puts [format "cts_balance: pass %d, leaves %.3f to %.3f ns, median %.3f, %d %s drivers up and %d down" \
        $pass [lindex $times 0] [lindex $times end] $target $up $level $down]
}

detailed_placement
sloe_clock_estimate
sta::find_timing_cmd 1
set times {}
foreach leaf [dict get $drivers leaf] {
    foreach pin [get_pins -of_objects [get_nets [[[$leaf getFirstOutput] getNet] getName]] -filter "direction == input"] {
        lappend times [sloe_clock_arrival $pin]
    }
}
set times [lsort -real $times]
puts [format "cts_balance: sinks %.3f to %.3f ns after balancing" [lindex $times 0] [lindex $times end]]

# Repair after the tree works on placement estimates
estimate_parasitics -placement
