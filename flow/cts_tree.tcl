# ==============================================================================
# cts_tree.tcl                          Designed clock trees of equal stages
# ==============================================================================

# Every clk sink sits seven cells below the port: the port buffer, the root,
# the quadrant and region taps, the local tap, a unit driver and a leaf. A
# unit driver is a clock gate, or on the ungated side a matching buffer with
# the same load, so no branch is padded. Each driver stands amid its loads.
# mclk is built from the same units, with as many levels of taps above them
# as its count of units needs (the last section). The derivation is in the
# clocking section of the specification.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ==============================================================================
# Cells
# ==============================================================================

set tree_cells [dict create \
    port   sg13g2_buf_16 \
    root   sg13g2_buf_16 \
    tap    sg13g2_buf_16 \
    local  sg13g2_buf_8  \
    unit   sg13g2_buf_2  \
    leaf   sg13g2_buf_4  \
    sram   sg13g2_buf_8]
set ::tree_cells $tree_cells
# The procedures below read these as globals.
set ::leaf_limit 8
set ::unit_limit 16
set ::local_limit 8
set ::leaf_span [expr {$::env(SLOE_LEAF_SPAN) * $dbu}]
set ::unit_span [expr {$::env(SLOE_UNIT_SPAN) * $dbu}]
set local_limit $::local_limit

# ==============================================================================
# Placement helpers
# ==============================================================================

# Macro outlines with a margin, for drivers whose load centre falls on one
set macro_boxes {}
set margin [expr {4 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# The flow sources this file inside a procedure, so the procedures below
# find these as globals.
set ::macro_boxes $macro_boxes
set ::core $core
set ::block $block

proc sloe_free_point {x y} {
    global macro_boxes core
    set x [expr {max([$core xMin] + 4000, min([$core xMax] - 20000, $x))}]
    set y [expr {max([$core yMin] + 4000, min([$core yMax] - 8000, $y))}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc sloe_centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Split into exactly count groups of near-equal size, halving along the
# longer side of the box each time. Where the items lie on both sides of a
# macro row, the cut follows the row if that keeps the halves within a fifth
# of even, so that no net below has to cross the row. The count of groups on
# each side follows its share of the items.
proc sloe_split_count {items count {capacity 0}} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set total [llength $items]
    set low [expr {$count / 2}]
    set half [expr {$total * $low / $count}]

    set rising [lsort -integer -index 2 $items]
    set best_error [expr {$capacity ? 0.2 : 0}]
    set previous [sloe_slab [lindex $rising 0 2]]
    for {set index 1} {$index < $total} {incr index} {
        set slab [sloe_slab [lindex $rising $index 2]]
        set share [expr {max(1, min($count - 1, round(double($count) * $index / $total)))}]
        if {$slab != $previous && ($capacity == 0
                || $index <= $share * $capacity && $total - $index <= ($count - $share) * $capacity)} {
            set error [expr {abs(double($index) / $total - double($low) / $count)}]
            if {$error < $best_error} {
                set best_error $error
                set half $index
            }
        }
        set previous $slab
    }
    if {$capacity && $best_error < 0.2} {
        set sorted $rising
        set low [expr {max(1, min($count - 1, round(double($count) * $half / $total)))}]
    } else {
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    }
    return [concat [sloe_split_count [lrange $sorted 0 [expr {$half - 1}]] $low $capacity] \
        [sloe_split_count [lrange $sorted $half end] [expr {$count - $low}] $capacity]]
}

set ::buffer_count 0
proc sloe_driver {role name input x y} {
    global block tree_cells buffer_count
    set master [[ord::get_db] findMaster [dict get $tree_cells $role]]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    lassign [sloe_free_point $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    incr buffer_count
    return $net
}

proc sloe_reconnect {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc sloe_pin_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm $x $y]
}

# ==============================================================================
# Units and leaves
# ==============================================================================

# A unit is one driver and the leaves below it. Its input pin, with the
# position of its driver, is an item for the taps above. The leaves and
# ungated units of each clock are numbered in the order they are built, so
# the clk tree keeps the names that the balance, the trim and the repair
# rounds look for, and the mclk tree's cells carry the clock's name.
set ::leaf_index [dict create]
set ::unit_index [dict create]

proc sloe_next {counter prefix} {
    upvar #0 $counter counts
    set index [expr {[dict exists $counts $prefix] ? [dict get $counts $prefix] : 0}]
    dict set counts $prefix [expr {$index + 1}]
    return $index
}

# Gated and ungated sinks of a clock net
proc sloe_clock_sinks {clock_net} {
    set gates {}
    set ungated {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        } else {
            lappend ungated [sloe_pin_item $iterm]
        }
    }
    return [list $gates $ungated]
}

# Gated units
# The gate is weak, so its leaves stand beside it and the wires to the
# registers hang on the leaves.
proc sloe_gated_units {gates prefix} {
    global leaf_limit leaf_span
    set units {}
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [sloe_pin_item $iterm]
            }
        }
        lassign [sloe_free_point {*}[sloe_centre $loads]] x y
        foreach group [sloe_split_groups $loads $leaf_limit $leaf_span] {
            set net [sloe_driver leaf clkbuf_${prefix}leaf_[sloe_next ::leaf_index $prefix] $output $x $y]
            sloe_reconnect $group $net
        }
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
        lappend units [list [$gate findITerm CLK] $x $y]
    }
    return $units
}

# Ungated units: a matching buffer and its leaves, within one slab
proc sloe_ungated_units {ungated prefix} {
    global block leaf_limit leaf_span unit_limit unit_span
    set units {}
    set slabs [dict create]
    foreach item $ungated {
        dict lappend slabs [sloe_slab [lindex $item 2]] $item
    }
    set spare_net [odb::dbNet_create $block clknet_unbuilt]
    dict for {slab loads} $slabs {
        foreach group [sloe_split_groups $loads $unit_limit $unit_span] {
            lassign [sloe_centre $group] x y
            set unit_net [sloe_driver unit clkbuf_${prefix}unit_[sloe_next ::unit_index $prefix] $spare_net $x $y]
            set unit_inst [[$unit_net getFirstOutput] getInst]
            foreach leaves [sloe_split_groups $group $leaf_limit $leaf_span] {
                set net [sloe_driver leaf clkbuf_${prefix}leaf_[sloe_next ::leaf_index $prefix] $unit_net $x $y]
                sloe_reconnect $leaves $net
            }
            [$unit_inst findITerm A] disconnect
            lassign [$unit_inst getLocation] x y
            lappend units [list [$unit_inst findITerm A] $x $y]
        }
    }
    odb::dbNet_destroy $spare_net
    return $units
}

# ==============================================================================
# clk units
# ==============================================================================

set clock_net [[$block findBTerm clk] getNet]
lassign [sloe_clock_sinks $clock_net] gates ungated
puts "cts_tree: [llength $ungated] ungated sinks, [llength $gates] clock gates, [llength $::sram_clock_pins] SRAM clock pins"

set units [sloe_gated_units $gates ""]
lappend units {*}[sloe_ungated_units $ungated ""]
set unit_index [dict get $::unit_index ""]

# SRAM units: a matching buffer and one strong leaf beside the clock pin
set sram_index 0
set spare_net [odb::dbNet_create $block clknet_unbuilt]
foreach name $::sram_clock_pins {
    set pin [$block findITerm $name]
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 6 * $dbu : [$box yMax] + 6 * $dbu}]
    set unit_net [sloe_driver unit clkbuf_sram_unit_$sram_index $spare_net $x $y]
    set unit_inst [[$unit_net getFirstOutput] getInst]
    set net [sloe_driver sram clkbuf_sram_$sram_index $unit_net $x $y]
    $pin connect $net
    [$unit_inst findITerm A] disconnect
    lassign [$unit_inst getLocation] x y
    lappend units [list [$unit_inst findITerm A] $x $y]
    incr sram_index
}
odb::dbNet_destroy $spare_net
puts "cts_tree: [llength $units] units ($unit_index ungated, $sram_index SRAM), [dict get $::leaf_index {}] leaves"

# ==============================================================================
# Taps
# ==============================================================================

# Local taps take up to local_limit units. Above them the root splits four
# ways into quadrants and each quadrant into regions, whatever the count of
# local taps, so every sink sees the same stages. Regions and local taps
# follow the macro rows where they can (see sloe_split_count), because a
# vertical wire crosses a row only beside its macros.
set locals 1
while {[llength $units] > $locals * $local_limit} {
    set locals [expr {$locals * 2}]
}
set per_quadrant [expr {$locals > 16 * 8 ? 8 : 4}]
set per_region [expr {$locals / 4 / $per_quadrant}]
if {$per_region < 1 || $per_region > 8} {
    error "cts_tree: $locals local taps do not fit four quadrants of $per_quadrant regions of at most eight"
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_input [sloe_driver port clkbuf_port_clk $port_net $port_x [expr {[$core yMin] + 2 * $dbu}]]

lassign [sloe_centre $units] x y
set root_net [sloe_driver root clkbuf_root $root_input $x $y]
set quadrant 0
set region_index 0
set local_index 0
foreach quarter [sloe_split_count $units 4] {
    lassign [sloe_centre $quarter] x y
    set quarter_net [sloe_driver tap clkbuf_quadrant_$quadrant $root_net $x $y]
    foreach region [sloe_split_count $quarter $per_quadrant [expr {$per_region * $local_limit}]] {
        lassign [sloe_centre $region] x y
        set region_net [sloe_driver tap clkbuf_region_$region_index $quarter_net $x $y]
        foreach group [sloe_split_count $region $per_region $local_limit] {
            if {[llength $group] > $local_limit} {
                error "cts_tree: [llength $group] units on local tap $local_index"
            }
            lassign [sloe_centre $group] x y
            set local_net [sloe_driver local clkbuf_local_$local_index $region_net $x $y]
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $local_net
            }
            incr local_index
        }
        incr region_index
    }
    incr quadrant
}

# Every sink hangs below the port buffer
proc sloe_port_check {port_net port_buffer} {
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $port_buffer} {
            error "cts_tree: [[$iterm getInst] getName] is still on the [$port_net getName] port"
        }
    }
}
sloe_port_check $port_net clkbuf_port_clk
puts "cts_tree: 4 quadrants, $region_index regions, $local_index local taps, $::buffer_count buffers"

# ==============================================================================
# mclk tree
# ==============================================================================

# mclk has the same units as clk: each FIFO entry gate's copies with their
# leaves beside them, and a matching buffer with its leaves over each group
# of ungated registers. Its units lie in a small area near the fill port, so
# above them the taps simply take up to eight each, level by level, until one
# root is left. Every level has a driver for every item below it, so each
# mclk sink sees the same stages.
set before $::buffer_count
set mclk_net [[$block findBTerm mclk] getNet]
lassign [sloe_clock_sinks $mclk_net] gates ungated
set mclk_units [sloe_gated_units $gates mclk_]
lappend mclk_units {*}[sloe_ungated_units $ungated mclk_]
puts "cts_tree: mclk: [llength $ungated] ungated sinks, [llength $gates] clock gates,\
    [llength $mclk_units] units, [dict get $::leaf_index mclk_] leaves"

# A driver amid its items; its input item for the level above
proc sloe_tap {role name items} {
    global block
    set placeholder [odb::dbNet_create $block clknet_unbuilt]
    lassign [sloe_centre $items] x y
    set net [sloe_driver $role $name $placeholder $x $y]
    set inst [[$net getFirstOutput] getInst]
    sloe_reconnect $items $net
    set input [$inst findITerm A]
    $input disconnect
    odb::dbNet_destroy $placeholder
    lassign [$inst getLocation] x y
    return [list $input $x $y]
}

set items $mclk_units
set level 0
set levels {}
while {[llength $items] > 8} {
    set limit [expr {$level == 0 ? $local_limit : 8}]
    set count [expr {([llength $items] + $limit - 1) / $limit}]
    set role [expr {$level == 0 ? "local" : "tap"}]
    set next {}
    set index 0
    foreach group [sloe_split_count $items $count $limit] {
        if {[llength $group] > $limit} {
            error "cts_tree: [llength $group] items on mclk $role $level.$index"
        }
        lappend next [sloe_tap $role clkbuf_mclk_${role}_${level}_$index $group]
        incr index
    }
    lappend levels $count
    set items $next
    incr level
}
set root [sloe_tap root clkbuf_mclk_root $items]
lappend levels 1

set port_net $mclk_net
set port_box [[$block findBTerm mclk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_input [sloe_driver port clkbuf_port_mclk $port_net $port_x [expr {[$core yMin] + 2 * $dbu}]]
[lindex $root 0] connect $root_input
sloe_port_check $port_net clkbuf_port_mclk
puts "cts_tree: mclk: drivers by level [join [lreverse $levels] {, }] above the units,\
    [expr {$::buffer_count - $before}] buffers"
