# ==============================================================================
# place_repair.tcl                      Setup repair on the placed design
# ==============================================================================

# ORFS repairs setup only after the clock tree. Port budgets and the placed
# timing are judged before it, so the placed design is repaired here with
# ideal clocks and legalized again.
estimate_parasitics -placement
repair_timing_helper -setup

# Chains of rebuffer cells
# The repair strings buffers one after another on a side path and then stops
# on it. Removing every rebuffer that another rebuffer drives took run 009
# from -1.033 ns to -0.222 ns, where a second repair built the chains again.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "place_repair: [llength $chained] chained rebuffer cells removed"
# An empty list would strip every buffer, the clock tree too.
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement

# Long nets of one-size gates
# Gates such as xnor2_1, nand4_1 and a22oi_1 have no larger size in the
# kit, and repair_timing buffers only nets with two loads or more. A buf_4
# is therefore placed at the output of every such gate on a failing path
# when its net has one or two loads and spans more than 60 um.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set cone_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
set cone_count  0
puts [format "place_repair: before net buffering wns %.3f ns tns %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

proc net_span {net dbu} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

for {set pass 0} {$pass < 4} {incr pass} {
    set chosen [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max 0] {
        # Only the gates after the launch register are taken.
        set pins  [lreverse [[$path_end path] pins]]
        set first [lsearch -exact $pins [get_property $path_end startpoint]]
        foreach pin [lrange $pins [expr {$first + 1}] end] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set cell   [lindex [get_lib_cells */[$master getName]] 0]
            if {[$master isBlock] || $cell eq "" || [$cell is_buffer] || [$cell is_inverter]} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads <= 2 && [net_span $net $dbu] > 60} {
                dict set chosen [$net getName] [list $inst [get_nets -of_objects $pin]]
            }
        }
    }
    if {[dict size $chosen] == 0} {
        break
    }

    dict for {net_name target} $chosen {
        lassign $target inst net
        set box [$inst getBBox]
        set x   [expr {[$box xMax] / double($dbu) + 1.0}]
        set y   [expr {[$box yMin] / double($dbu)}]
        insert_buffer -net $net -buffer_cell $cone_buffer \
            -location [list $x $y] -buffer_name cone_buffer
        incr cone_count
    }
    estimate_parasitics -placement
    puts [format "place_repair: net buffering pass %d, %d buffers, wns %.3f ns" \
        $pass [dict size $chosen] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}

detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts [format "place_repair: %d net buffers inserted, wns %.3f ns tns %.3f ns" $cone_count \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
report_worst_slack -max -digits 3
report_tns -digits 3

source $::env(SLOE_ROOT)/flow/supplies.tcl
