# ==============================================================================
# check_spares.tcl                      Spare cell area, reach and hookup
# ==============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/bands.tcl
source $root/flow/netlist.tcl

namespace eval check {
    variable failures 0
    variable min_area_pct 3.0
    variable reach 150.0
    variable step 5.0
    variable types {
        nand2  sg13g2_nand2_*
        nor2   sg13g2_nor2_*
        inv    sg13g2_inv_*
        mux2   sg13g2_mux2_*
        xor2   sg13g2_xor2_*
        aoi21  sg13g2_a21oi_*
        oai21  sg13g2_o21ai_*
        tiehi  sg13g2_tiehi
        tielo  sg13g2_tielo
        flop   sg13g2_sdf*
    }
}

proc check::report {name ok text} {
    variable failures
    if {$ok} {
        puts [format "PASS %-13s %s" $name $text]
    } else {
        puts [format "FAIL %-13s %s" $name $text]
        incr failures
    }
}

proc check::type_of {master_name} {
    variable types
    foreach {type pattern} $types {
        if {[string match $pattern $master_name]} {
            return $type
        }
    }
    return ""
}

if {![info exists ::env(SLOE_PLACED)] || ![file readable $::env(SLOE_PLACED)]} {
    error "set SLOE_PLACED to a readable database"
}
if {[string match *.def $::env(SLOE_PLACED)]} {
    foreach lef $::env(SLOE_LEFS) {
        read_lef $lef
    }
    read_def $::env(SLOE_PLACED)
} else {
    read_db $::env(SLOE_PLACED)
}
# A fault planted for the check's own test
if {[info exists ::env(SLOE_EDIT)] && $::env(SLOE_EDIT) ne ""} {
    source $::env(SLOE_EDIT)
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# ==============================================================================
# Spares by type
# ==============================================================================

set spares [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {[sloe::microns [$master getWidth]] * [sloe::microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    set type [check::type_of [$master getName]]
    if {$type eq ""} {
        check::report spare_type 0 "[$inst getName] is a [$master getName], which no cluster holds"
        continue
    }
    dict lappend spares $type $inst
}

set area_pct [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check::report area [expr {$area_pct >= $check::min_area_pct}] \
    [format "spares %.0f um2 of %.0f um2 of cells, %.2f %%" $spare_area $cell_area $area_pct]

# ==============================================================================
# Reach
# ==============================================================================

# Every point of the core, over macros too, must lie within reach of a spare
# of each type. The grid is fine enough that a point between grid points can be
# at most half a diagonal step further than the worst grid point.
set bucket $check::reach
set buckets [dict create]
foreach {type pattern} $check::types {
    if {![dict exists $spares $type]} {
        continue
    }
    foreach inst [dict get $spares $type] {
        set box [$inst getBBox]
        set x [sloe::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [sloe::microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend buckets "[expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]" [list $type $x $y]
    }
}

set x0 [sloe::microns [$core xMin]]
set y0 [sloe::microns [$core yMin]]
set x1 [sloe::microns [$core xMax]]
set y1 [sloe::microns [$core yMax]]
set columns [expr {int(ceil(($x1 - $x0) / $check::step)) + 1}]
set rows [expr {int(ceil(($y1 - $y0) / $check::step)) + 1}]
set worst [dict create]
foreach {type pattern} $check::types {
    dict set worst $type [list 0.0 0 0]
}
set map {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {min($y0 + $row * $check::step, $y1)}]
    set map_row {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {min($x0 + $column * $check::step, $x1)}]
        set nearest [dict create]
        set bx [expr {int(floor($x / $bucket))}]
        set by [expr {int(floor($y / $bucket))}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach spare [dict get $buckets $key] {
                    lassign $spare type sx sy
                    set distance [expr {hypot($sx - $x, $sy - $y)}]
                    if {![dict exists $nearest $type] || $distance < [dict get $nearest $type]} {
                        dict set nearest $type $distance
                    }
                }
            }
        }
        set point_worst 0.0
        foreach {type pattern} $check::types {
            set distance [expr {[dict exists $nearest $type] ? [dict get $nearest $type] : 1e9}]
            if {$distance > [lindex [dict get $worst $type] 0]} {
                dict set worst $type [list $distance $x $y]
            }
            set point_worst [expr {max($point_worst, $distance)}]
        }
        lappend map_row $point_worst
    }
    lappend map $map_row
}

set margin [expr {$check::step * sqrt(2.0) / 2}]
dict for {type found} $worst {
    lassign $found distance x y
    set count [expr {[dict exists $spares $type] ? [llength [dict get $spares $type]] : 0}]
    check::report "reach_$type" [expr {$distance + $margin <= $check::reach}] \
        [format "%3d spares, farthest point (%.0f, %.0f) at %s um" $count $x $y \
            [expr {$distance >= 1e9 ? "no spare" : [format %.1f $distance]}]]
}

# The map as a grey image, north up: white at the spare, black past reach
if {[info exists ::env(SLOE_SPARE_MAP)]} {
    set channel [open $::env(SLOE_SPARE_MAP) w]
    puts $channel "P2\n$columns $rows\n255"
    foreach map_row [lreverse $map] {
        puts $channel [join [lmap distance $map_row {expr {max(0, 255 - int(255 * min($distance, $check::reach) / $check::reach))}}]]
    }
    close $channel
}

# ==============================================================================
# Hookup
# ==============================================================================

set untied 0
set touchable 0
foreach {type pattern} $check::types {
    if {$type eq "flop" || ![dict exists $spares $type]} {
        continue
    }
    foreach inst [dict get $spares $type] {
        if {![$inst isDoNotTouch]} {
            incr touchable
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set source [sloe::source_of [$iterm getNet]]
            if {[lindex $source 0] eq "port" || $source eq "none"
                || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                incr untied
            }
        }
    }
}
check::report tied [expr {$untied == 0}] "$untied spare gate inputs not on a tie cell"
check::report dont_touch [expr {$touchable == 0}] "$touchable combinational spares without dont_touch"

set core_chained [dict create]
for {set index 0} {$index < 7} {incr index} {
    set chain [sloe::trace_chain $index]
    if {[string match broken* $chain]} {
        continue
    }
    foreach inst $chain {
        dict set core_chained $inst 1
    }
}
set off_clock 0
set off_chain 0
set flops [expr {[dict exists $spares flop] ? [dict get $spares flop] : {}}]
foreach inst $flops {
    if {[sloe::clock_of $inst] ne "clk"} {
        incr off_clock
    }
    if {![dict exists $core_chained $inst]} {
        incr off_chain
    }
}
check::report flop_clock [expr {[llength $flops] > 0 && $off_clock == 0}] "$off_clock of [llength $flops] spare flip-flops not clocked from clk"
check::report flop_chain [expr {[llength $flops] > 0 && $off_chain == 0}] "$off_chain of [llength $flops] spare flip-flops not on a core scan chain"

puts [expr {$check::failures ? "check_spares: FAIL, $check::failures failed" : "check_spares: PASS"}]
exit [expr {$check::failures ? 1 : 0}]
