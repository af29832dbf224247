# ==============================================================================
# cts_prepare.tcl                       SRAM clock pins off the clock net
# ==============================================================================

# TritonCTS gives the SRAM clock pins their own tree, unbalanced against the
# registers. The pins leave clk here, and flow/cts_tree.tcl hangs each one on the
# register tree after the tree is built.
set ::sram_clock_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets clk]] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    lappend ::sram_clock_pins [get_full_name $pin]
    disconnect_pin clk $pin
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins off clk"

# ==============================================================================
# Clock gate copies
# ==============================================================================

# A clock gate drives its whole branch from one place, and the largest branch
# (u_combiner.g_lane[1].lane_clk, 468 registers over about 1.2 by 1.2 mm) set
# the latency that the tree builder padded every other branch to. A gate with
# more than 16 registers is copied, one copy for each group of at most 16
# registers split along the longer side of their box, and each copy is placed
# amid its group. Groups of 16 rather than 32 took a level off most gated
# branches: on a timing-driven placement from run 016's floorplan the tree's
# median arrival fell from 2.73 to 2.56 ns and its spread from 0.58 to 0.50 ns
# (placement parasitics).
#
# Macros block Metal1 to Metal4, so a clock net with pins on both sides of a
# macro row must detour to a channel. In run 016 such nets were routed two to
# eight times their length (a gate 190 um from its branch's first buffer across
# a texel row took 1.1 ns instead of 0.2), which the tree builder's estimate
# never saw. Registers are therefore first grouped by the slab between macro
# rows that holds them, and a gate with registers in more than one slab is
# copied for each.
set gate_limit 16
set gate_span [expr {$::env(SLOE_UNIT_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc sloe_split_groups {loads limit {span 0}} {
    if {[llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap item $loads {lindex $item 1}]
    set ys [lmap item $loads {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && ($span == 0 || $width + $height <= $span)} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sloe_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [sloe_split_groups [lrange $sorted $half end] $limit $span]]
}

set block [ord::get_db_block]

# Macro rows as merged y ranges
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box yMin] [$box yMax]]
    }
}
set ::macro_rows {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $::macro_rows] && $low <= [lindex $::macro_rows end 1]} {
        lset ::macro_rows end 1 [expr {max([lindex $::macro_rows end 1], $high)}]
    } else {
        lappend ::macro_rows [list $low $high]
    }
}

# Slab of a point: even between macro rows, odd beside the macros of a row
proc sloe_slab {y} {
    set slab 0
    foreach row $::macro_rows {
        lassign $row low high
        if {$y >= $high} {
            incr slab 2
        } elseif {$y >= $low} {
            incr slab
            break
        }
    }
    return $slab
}
puts "cts_prepare: [llength $::macro_rows] macro rows"

set copies 0
set split 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set slabs [dict create]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend slabs [sloe_slab $y] [list $iterm $x $y]
        }
    }
    set groups {}
    dict for {slab loads} $slabs {
        lappend groups {*}[sloe_split_groups $loads $gate_limit $gate_span]
    }
    if {[llength $groups] <= 1} {
        continue
    }
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
            foreach pin {GATE SCE CLK} {
                set iterm [$gate findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block [$output getName]_part$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr index
    }
    incr split
}
puts "cts_prepare: $split clock gates copied into $copies more"

source $::env(SLOE_ROOT)/flow/cts_tree.tcl

# Both trees are built now. The stock step's tree builder, which rebuilds
# every net below a buffer of a tree it is given, has nothing left to build
# and is not run.
proc ::clock_tree_synthesis {args} {
    puts "cts_prepare: clk and mclk trees built by flow/cts_tree.tcl, stock tree builder not run"
}
