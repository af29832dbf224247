# ==============================================================================
# cts_trim.tcl                          Delay cells ahead of early clock leaves
# ==============================================================================

# The tree has the same stages to every sink and its drive strengths are
# balanced, but a few leaves with short nets stay early. Each leaf of clk,
# the net that drives register or SRAM clock pins, is timed here, and a delay
# cell is put ahead of the driver of every leaf that arrives more than
# trim_tolerance before the latest one. Only early leaves are delayed, so the
# insertion delay does not grow. The delay of each cell type is taken from
# the previous pass, since it depends on the leaf driver's input.
set trim_tolerance 0.28
set trim_passes    3
set trim_cells     {sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.75}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The leaves are timed on global routes (cts_route.tcl).
source $::env(SLOE_ROOT)/flow/cts_route.tcl
sloe_clock_estimate

# Leaves of clk: driver instance, its clock input and the sink pins
proc sloe_clock_leaves {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        # A net that also drives a buffer or a gate is not a leaf, since a
        # cell ahead of it would delay the leaves below as well. The tree
        # builder's dummy loads drive nothing and do not count.
        set driver ""
        set sinks {}
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
                lappend sinks $iterm
            } elseif {[$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
                set inner 1
            }
        }
        if {$driver eq "" || ![llength $sinks]} {
            continue
        }
        if {$inner} {
            lappend leaves [list $driver $net $sinks mixed]
            continue
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        lappend leaves [list $driver $input $sinks leaf]
    }
    return $leaves
}

proc sloe_leaf_arrival {sinks} {
    set latest -1
    foreach iterm $sinks {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set latest [expr {max($latest, [sloe_clock_arrival $pin])}]
        }
    }
    return $latest
}

# mclk has a small tree of its own and is left as built
set mclk_sinks {}
foreach cell [get_cells -of_objects [all_registers -clock_pins -clock mclk]] {
    dict set mclk_sinks [[sta::sta_to_db_inst $cell] getName] 1
}

set delays [dict create {*}$trim_cells]
set inserted {}
set chains [dict create]
set split 0
set total 0
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
    sta::find_timing_cmd 1
    set arrivals {}
    foreach leaf [sloe_clock_leaves $block] {
        lassign $leaf driver input sinks kind
        if {[dict exists $mclk_sinks [[[lindex $sinks 0] getInst] getName]]} {
            continue
        }
        set arrival [sloe_leaf_arrival $sinks]
        if {$arrival > 0} {
            lappend arrivals [list $driver $input $arrival $kind $sinks]
        }
    }
    # The target is the latest leaf of the tree as built, so that a cell that
    # overshoots does not raise it for the next pass.
    set times [lmap item $arrivals {lindex $item 2}]
    set earliest [tcl::mathfunc::min {*}$times]
    if {$pass == 1} {
        set latest [tcl::mathfunc::max {*}$times]
    }
    set highest [tcl::mathfunc::max {*}$times]

    # Delay of each cell type from the cells of the last pass
    set measured [dict create]
    foreach item $arrivals {
        lassign $item driver input arrival kind
        set name [$driver getName]
        if {$kind eq "leaf" && [dict exists $inserted $name]} {
            lassign [dict get $inserted $name] cell before
            dict lappend measured $cell [expr {$arrival - $before}]
        }
    }
    dict for {cell values} $measured {
        set values [lsort -real $values]
        set median [lindex $values [expr {[llength $values] / 2}]]
        if {$median > 0.02} {
            dict set delays $cell $median
        }
    }
    set inserted {}
    puts [format "cts_trim: pass %d, %d leaves from %.3f to %.3f ns, delays %s" $pass [llength $arrivals] \
        $earliest $highest [join [lmap {cell delay} $delays {format "%s %.3f" $cell $delay}] ", "]]
    if {max($latest, $highest) - $earliest <= $trim_tolerance || $pass == $trim_passes} {
        break
    }

    set count 0
    set undone 0
    foreach item $arrivals {
        lassign $item driver input arrival kind sinks
        set name [$driver getName]

        # Sinks on a net that also feeds buffers get a buffer of their own,
        # which the next pass trims as a leaf.
        if {$kind eq "mixed"} {
            if {$latest - $arrival < 2 * $trim_tolerance} {
                continue
            }
            set master [[ord::get_db] findMaster sg13g2_buf_4]
            set cell [odb::dbInst_create $block $master clkdly_$total]
            set net [odb::dbNet_create $block clkdlynet_$total]
            $net setSigType CLOCK
            [$cell findITerm A] connect $input
            [$cell findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach sink $sinks {
                lassign [$sink getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
                $sink disconnect
                $sink connect $net
            }
            $cell setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
            $cell setPlacementStatus PLACED
            $cell setSourceType TIMING
            incr count
            incr total
            incr split
            continue
        }

        # A leaf that a cell pushed past the target gets the next smaller
        # cell, or loses the cell.
        if {$arrival > $latest + $trim_tolerance / 2 && [dict exists $chains $name] && [llength [dict get $chains $name]]} {
            set cell [lindex [dict get $chains $name] end]
            set type [[$cell getMaster] getName]
            set excess [expr {$arrival - $latest}]
            set smaller ""
            dict for {other delay} $delays {
                if {$delay <= [dict get $delays $type] - $excess && ($smaller eq "" || $delay > [dict get $delays $smaller])} {
                    set smaller $other
                }
            }
            if {$smaller ne ""} {
                $cell swapMaster [[ord::get_db] findMaster $smaller]
            } else {
                set feed [[$cell findITerm A] getNet]
                set net [[$cell findITerm X] getNet]
                $input disconnect
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $net
                $input connect $feed
                dict set chains $name [lrange [dict get $chains $name] 0 end-1]
            }
            incr undone
            continue
        }

        # Cells are chosen a little short of the need, since a cell's delay
        # depends on the slew it sees and on the leaf driver behind it.
        set need [expr {$latest - $arrival - $trim_tolerance / 2}]
        set best ""
        set best_delay 0
        dict for {cell delay} $delays {
            if {$delay <= 0.85 * $need && $delay > $best_delay} {
                set best $cell
                set best_delay $delay
            }
        }
        if {$best eq "" || $need < $trim_tolerance / 2} {
            continue
        }
        set master [[ord::get_db] findMaster $best]
        set cell [odb::dbInst_create $block $master clkdly_$total]
        set net [odb::dbNet_create $block clkdlynet_$total]
        $net setSigType CLOCK
        set feed [$input getNet]
        $input disconnect
        $input connect $net
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        lassign [$driver getLocation] x y
        $cell setLocation [expr {$x - [$master getWidth]}] $y
        $cell setPlacementStatus PLACED
        $cell setSourceType TIMING
        dict set inserted $name [list $best $arrival]
        dict lappend chains $name $cell
        incr count
        incr total
    }
    puts "cts_trim: pass $pass, $count delay cells added, $undone made smaller or taken out"
    if {!$count && !$undone} {
        break
    }
    detailed_placement
    sloe_clock_estimate
}
set kept 0
dict for {name cells} $chains {
    incr kept [llength $cells]
}
puts "cts_trim: $kept delay cells ahead of early leaves, $split driving sinks split off inner nets"

# Repair after the tree works on placement estimates, as before the trim.
estimate_parasitics -placement
