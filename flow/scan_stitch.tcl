# ==============================================================================
# scan_stitch.tcl                       Scan chains stitched by clock branch
# ==============================================================================

source $::env(SLOE_ROOT)/flow/bands.tcl
source $::env(SLOE_ROOT)/flow/netlist.tcl

namespace eval sloe {
    variable core_chains   7
    variable stripe_height 30.0
}

# ==============================================================================
# Flip-flops by clock
# ==============================================================================

set block [ord::get_db_block]
set flops [sloe::scan_flops]
set domains [dict create clk {} mclk {}]
dict for {inst clock} $flops {
    if {![dict exists $domains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', not from clk or mclk"
    }
    dict lappend domains $clock $inst
}

# A synchronizer's first stage is stitched right ahead of its second stage, so
# its output feeds that flip-flop alone and never a scan output.
set first_stages [sloe::first_stages $flops]
dict for {first next} $first_stages {
    if {[llength $next] != 1} {
        error "scan: synchronizer stage [$first getName] feeds [llength $next] flip-flops"
    }
}
puts "scan: [llength [dict get $domains clk]] flip-flops on clk, [llength [dict get $domains mclk]] on mclk,\
    [dict size $first_stages] synchronizer first stages"

# ==============================================================================
# Ordering
# ==============================================================================

proc sloe::centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Serpentine through horizontal stripes, north when rising is 1, else south
proc sloe::serpentine {insts rising} {
    variable stripe_height
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set stripe [expr {int(floor($y / $stripe_height))}]
        set along [expr {($stripe % 2) == ($rising ? 0 : 1) ? $x : -$x}]
        lappend keyed [list [expr {$rising ? $stripe : -$stripe}] $along $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

# A chain climbs the west half of its slab and comes back down the east half,
# so it starts and ends on the south side, near the scan pins.
proc sloe::slab_order {insts} {
    set keyed [lsort -real -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]]
    set half [expr {[llength $keyed] / 2}]
    set west [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $keyed $half end] {lindex $item 1}]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Flip-flops on one gated clock stay together, so that a shift crosses from
# one clock branch to another only where its branch ends. Runs 014 and 015
# stitched by location alone; the shifts between neighbouring branches then
# met hold misses of up to 1.5 ns that the repair on the global routes could
# not close. The branches follow the slab's own order, each by the mean rank
# of its flip-flops, and each branch climbs and comes down in turn.
proc sloe::branch_order {insts} {
    set rank 0
    set ranks [dict create]
    set members [dict create]
    foreach inst [slab_order $insts] {
        set net [[$inst findITerm CLK] getNet]
        set key [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict lappend ranks $key $rank
        dict lappend members $key $inst
        incr rank
    }
    set keyed {}
    dict for {key list} $ranks {
        lappend keyed [list [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}] $key]
    }
    set order {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend order {*}[slab_order [dict get $members [lindex $item 1]]]
    }
    return $order
}

set chains {}
set core_flops [lsort -real -index 0 [lmap inst [dict get $domains clk] {list [lindex [sloe::centre $inst] 0] $inst}]]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $sloe::core_chains))}]
for {set chain 0} {$chain < $sloe::core_chains} {incr chain} {
    set slab [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [sloe::branch_order [lmap item $slab {lindex $item 1}]]
}
lappend chains [sloe::branch_order [dict get $domains mclk]]

# Move each first stage ahead of its second stage.
dict for {first next} $first_stages {
    set second [lindex $next 0]
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $first}]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $second]
        expr {$at < 0 ? $chain : [linsert $chain $at $first]}
    }]
}

# ==============================================================================
# Stitching
# ==============================================================================

proc sloe::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

# A buffer beside a pin, left for detailed placement to legalize
proc sloe::pin_buffer {name input output port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $inst setLocation [$box xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

proc sloe::q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The scan enable as the cells see it, behind any port buffer
set enable_net [sloe::port_net scan_en]
foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [sloe::is_buffer [$inst getMaster]]} {
        set enable_net [[$inst findITerm X] getNet]
        break
    }
}

set index 0
foreach chain $chains {
    # Chain input, through a buffer beside scan_in
    set port_net [sloe::port_net "scan_in\[$index\]"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    set previous [odb::dbNet_create $block "scan_in_$index\_buffered"]
    sloe::pin_buffer "scan_in_$index\_buffer" $port_net $previous "scan_in\[$index\]"

    foreach inst $chain {
        foreach pin {SCD SCE} {
            [$inst findITerm $pin] disconnect
        }
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set previous [sloe::q_net $inst]
    }

    # Chain output, through a buffer beside scan_out. Synthesis tied the
    # port low.
    set port_net [sloe::port_net "scan_out\[$index\]"]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]
            || [sloe::is_buffer [$driver getMaster]]} {
            set unused 1
            foreach other [$driver getITerms] {
                set other_net [$other getNet]
                if {[$other getIoType] eq "OUTPUT" && $other_net ne "NULL" && [llength [$other_net getITerms]] > 1} {
                    set unused 0
                }
            }
            if {$unused} {
                odb::dbInst_destroy $driver
            }
        }
    }
    sloe::pin_buffer "scan_out_$index\_buffer" $previous $port_net "scan_out\[$index\]"

    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set crossings 0
    set last ""
    foreach inst $chain {
        set net [[[$inst findITerm CLK] getNet] getName]
        if {$last ne "" && $net ne $last} {
            incr crossings
        }
        set last $net
    }
    puts [format "scan: chain %d on %-4s %5d flip-flops, %3d clock branch crossings, from %s to %s" $index \
        [dict get $flops $head] [llength $chain] $crossings [$head getName] [$tail getName]]
    if {[dict exists $first_stages $tail]} {
        error "scan: chain $index ends on synchronizer stage [$tail getName]"
    }
    incr index
}
