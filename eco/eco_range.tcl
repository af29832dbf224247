# ==============================================================================
# eco_range.tcl                         B stepping: sticky STATUS.RANGE flag
# ==============================================================================

source [file join [file dirname [info script]] eco.tcl]
eco::open_db

# ==============================================================================
# Nets of A
# ==============================================================================

# Range flags of both lanes
set flags {}
foreach lane {l0 l1} {
    set flop [eco::register u_texture.u_address_$lane.range_flag]
    lappend flags [eco::pin_net $flop Q]
}
lassign $flags flag_l0 flag_l1

# STATUS bit 1, on the kept tie-low of the configuration unit
set status [eco::net u_config.range_flag]
set status_tie [eco::driver $status]
if {$status_tie eq "NULL" || [[$status_tie getMaster] getName] ne "sg13g2_tielo"} {
    error "eco_range: u_config.range_flag is not driven by a tie-low"
}

# The STATUS write decode is taken from the clear of LINK_ERROR: the gate in
# the flag's next-state cone that takes write data bit 0 is a NAND or AND of
# that bit and the decode terms.
set link_error [eco::register u_config.link_error]
set data_0 [eco::root [eco::net {cfg_write_data\[0\]}]]
set data_1 [eco::net {cfg_write_data\[1\]}]
set clear_gate NULL
set frontier [list [eco::driver [eco::pin_net $link_error D]]]
for {set depth 0} {$depth < 3 && $clear_gate eq "NULL"} {incr depth} {
    set next {}
    foreach gate $frontier {
        if {$gate eq "NULL" || [[$gate getMaster] isSequential]} {
            continue
        }
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[eco::root [$iterm getNet]] eq $data_0} {
                set clear_gate $gate
            }
            lappend next [eco::driver [$iterm getNet]]
        }
    }
    set frontier $next
}
if {$clear_gate eq "NULL" || ![regexp {^sg13g2_n?and[0-9]_} [[$clear_gate getMaster] getName]]} {
    error "eco_range: no NAND or AND of write data bit 0 in the LINK_ERROR cone"
}
set terms {}
foreach iterm [$clear_gate getITerms] {
    if {[$iterm isInputSignal] && [eco::root [$iterm getNet]] ne $data_0} {
        lappend terms [$iterm getNet]
    }
}
if {[llength $terms] != 3} {
    error "eco_range: the STATUS write decode has [llength $terms] terms, the patch is built for 3"
}
lassign $terms decode_0 decode_1 decode_2
puts "eco_range: STATUS write is [join [lmap net $terms {$net getName}] { & }] at [$clear_gate getName]"

# ==============================================================================
# Spare clusters
# ==============================================================================

# Every kind must be free in the cluster, and its flop ready where one is
# wanted. Returns the cluster's flop, or the tie-low's instance without one.
proc free_cluster {cells kinds want_flop} {
    set low [eco::pin_net [dict get $cells tielo] L_LO]
    foreach kind $kinds {
        if {![dict exists $cells $kind] || ![eco::free [dict get $cells $kind] $low]} {
            return NULL
        }
    }
    if {!$want_flop} {
        return [dict get $cells tielo]
    }
    foreach kind {flop_a flop_b} {
        set flop [dict get $cells $kind]
        if {[eco::pin_net $flop D] eq $low && [eco::flop_ready $flop]} {
            return $flop
        }
    }
    return NULL
}

# The free cluster nearest, in summed distance, to the anchors
proc nearest_cluster {kinds want_flop anchors} {
    set best ""
    dict for {prefix cells} [eco::clusters] {
        set cell [free_cluster $cells $kinds $want_flop]
        if {$cell eq "NULL"} {
            continue
        }
        set cost 0.0
        foreach anchor $anchors {
            set cost [expr {$cost + [eco::distance $cell $anchor]}]
        }
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $prefix $cell $cost]
        }
    }
    if {$best eq ""} {
        error "eco_range: no free cluster with [join $kinds {, }]"
    }
    return $best
}

# The decode terms come from weak gates (a nor4_1 among them), so the two
# NANDs sit in the cluster nearest the LINK_ERROR clear. The flag's cluster
# is the one nearest the status register and the NANDs, and the range flags
# come to it from their flops, which drive a long wire well: 0.74 and
# 0.98 ns of slew over about 600 um on run 016, where a nor4_1 on the
# decode gave 3.29 ns against 2.51.
set status_flop [eco::register {u_config.status_word\[1\]}]
lassign [nearest_cluster {a21oi nand2} 0 [list $clear_gate]] decode_prefix - decode_cost
set decode_cells [dict get [eco::clusters] $decode_prefix]
set a21oi [dict get $decode_cells a21oi]
set nand2 [dict get $decode_cells nand2]
set decode_tie [dict get $decode_cells tielo]
puts [format "eco_range: decode in cluster %s, %.1f um from %s" $decode_prefix $decode_cost [$clear_gate getName]]

set anchors [list $status_flop $a21oi $nand2]
lassign [nearest_cluster {o21ai inv nor2 mux2} 1 $anchors] flag_prefix spare_flop flag_cost
set flag_cells [dict get [eco::clusters] $flag_prefix]
set o21ai [dict get $flag_cells o21ai]
set inv   [dict get $flag_cells inv]
set nor2  [dict get $flag_cells nor2]
set mux2  [dict get $flag_cells mux2]
set flag_tie [dict get $flag_cells tiehi]
puts [format "eco_range: flag in cluster %s, flop %s, %.1f um to the %d anchors" \
    $flag_prefix [$spare_flop getName] $flag_cost [llength $anchors]]

# ==============================================================================
# Sticky flag
# ==============================================================================

# next = any ? 1 : (RANGE & !clear), with clear = decode & write data bit 1.
# A tie-low on the a21oi makes it a NAND2, and a tie-high on the mux2 an OR.
set decode_n [eco::new_net u_config.range_eco_decode_n]
set write_n  [eco::new_net u_config.range_eco_write_n]
set hold_n   [eco::new_net u_config.range_eco_hold_n]
set hold     [eco::new_net u_config.range_eco_hold]
set none     [eco::new_net u_config.range_eco_none]
set next     [eco::new_net u_config.range_eco_next]

eco::connect $a21oi A1 [eco::tap $decode_0 $a21oi]
eco::connect $a21oi A2 [eco::tap $decode_1 $a21oi]
eco::connect $a21oi B1 [eco::pin_net $decode_tie L_LO]
eco::connect $a21oi Y  $decode_n

eco::connect $nand2 A [eco::tap $decode_2 $nand2]
eco::connect $nand2 B [eco::tap $data_1 $nand2]
eco::connect $nand2 Y $write_n

eco::connect $o21ai A1 $decode_n
eco::connect $o21ai A2 $write_n
eco::connect $o21ai B1 $status
eco::connect $o21ai Y  $hold_n

eco::connect $inv A $hold_n
eco::connect $inv Y $hold

eco::connect $nor2 A [eco::tap $flag_l0 $nor2]
eco::connect $nor2 B [eco::tap $flag_l1 $nor2]
eco::connect $nor2 Y $none

eco::connect $mux2 S  $none
eco::connect $mux2 A0 [eco::pin_net $flag_tie L_HI]
eco::connect $mux2 A1 $hold
eco::connect $mux2 X  $next

# ==============================================================================
# Status register
# ==============================================================================

# The spare flop takes over the status net, so that its output keeps the
# RTL register's name. Its scan load comes along, and the tie-low of A is
# left in place with nothing to drive.
set scan_net [eco::pin_net $spare_flop Q]
set scan_loads [lsearch -all -inline -exact -not [$scan_net getITerms] [$spare_flop findITerm Q]]
eco::connect $status_tie L_LO NULL
eco::connect $spare_flop Q $status
foreach iterm $scan_loads {
    eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $status
}
eco::connect $spare_flop D $next

# ==============================================================================
# Core reset
# ==============================================================================

# The reset is that of LINK_ERROR. Only three nets of its tree are below the
# fanout limit, all over 600 um from the cluster. Tapped directly, the long
# wire cost the g_init[3] registers below that net 0.12 ns of recovery
# (-0.009 ns at the slow corner, against +0.112 ns in A). The tap is buffered
# instead by a spare xor2, with its other input on its tie-low. The xor2's
# input pin and its stub of wire are then all the load that the reset net
# gains. With the xor2 nearest the flop, 47 um from the net, the shift-mode
# recovery of the same registers still fell from +0.029 to -0.002 ns on run
# 016's database, so the stub is kept as short as the spares allow: of every
# free xor2 and every net of the tree with room, the pair nearest each other
# is taken. The long wire is left to the xor2's output, which only the spare
# flop loads. That wire is kept within 400 um of Manhattan distance, about
# 150 fF with detours at the layers' 0.21 fF/um, half the xor2_1's limit of
# 300 fF.
set reach 400.0
set best ""
foreach net [eco::room_nets [eco::pin_net $link_error RESET_B]] {
    set pins [lmap iterm [$net getITerms] {$iterm getInst}]
    dict for {prefix cells} [eco::clusters] {
        if {![dict exists $cells xor2] || [free_cluster $cells {xor2} 0] eq "NULL"
            || [eco::distance [dict get $cells xor2] $spare_flop] > $reach} {
            continue
        }
        set near [tcl::mathfunc::min {*}[lmap pin $pins {eco::distance [dict get $cells xor2] $pin}]]
        if {$best eq "" || $near < [lindex $best 2]} {
            set best [list $net $prefix $near]
        }
    }
}
if {$best eq ""} {
    error "eco_range: no free xor2 within $reach um of [$spare_flop getName] for the reset of [$link_error getName]"
}
lassign $best reset reset_prefix reset_distance
set reset_cells [dict get [eco::clusters] $reset_prefix]
set xor2 [dict get $reset_cells xor2]
set reset_tie [dict get $reset_cells tielo]
puts [format "eco_range: reset from %s through %s, %.1f um from the net, %.1f um from the flop" \
    [$reset getName] [$xor2 getName] $reset_distance [eco::distance $xor2 $spare_flop]]

set reset_copy [eco::new_net u_config.range_eco_reset_n]
eco::connect $xor2 A $reset
eco::connect $xor2 X $reset_copy
eco::connect $spare_flop RESET_B $reset_copy

foreach inst [list $a21oi $nand2 $decode_tie $o21ai $inv $nor2 $mux2 $spare_flop $flag_tie $xor2 $reset_tie] {
    eco::use $inst
}

eco::report_gates "range flag"
eco::reroute range
eco::write

# ==============================================================================
# Antenna load
# ==============================================================================

# Each lane's flag reaches its spare gate over a long wire, and a rerouted
# net gets the same layers again. On run 030's database the wire of
# u_texture.u_address_l1.range_flag charged spare_02_06_nor2/B to 211.99 times
# its gate area on Metal3 and 263.31 on Metal4, against 200, through two
# reroutes. A diode would be a new cell. Instead, the free spare gate of the
# failing pin's cluster with the most input gate area takes the net on every
# input, beside the failing pin, so the wire charges several times the gate
# area. Its output stays unloaded, as a free spare's is.

# Input gate area of each master, summed over its signal inputs, from the
# cells' LEF that the flow reads
proc input_gate_areas {} {
    set channel [open $::env(ECO_VARS)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set env\(SC_LEF\) "([^"]*)"} $text -> value]} {
        error "eco_range: SC_LEF is not set in $::env(ECO_VARS)"
    }
    set lef [subst -nocommands $value]
    set channel [open $lef]
    set areas [dict create]
    set master ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$master ne "" && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set areas $master $pin $area
        }
    }
    close $channel
    if {![dict size $areas]} {
        error "eco_range: no ANTENNAGATEAREA in $lef"
    }
    return $areas
}

# Net and pin of each VIOLATED line in a check_antennas report
proc antenna_pins {report} {
    set found {}
    set net ""
    set pin ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""
                  && [list $net $pin] ni $found} {
            lappend found [list $net $pin]
        }
    }
    close $channel
    return $found
}

proc load_antenna_pins {change} {
    set block [ord::get_db_block]
    set report $::env(ECO_REPORTS)/eco_${change}_antennas_load.log
    set violations [check_antennas -report_file $report]
    if {$violations == 0} {
        return
    }
    set areas [input_gate_areas]
    set clusters [eco::clusters]
    set loaded {}
    foreach pair [antenna_pins $report] {
        lassign $pair net_name pin
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || $inst ni $eco::used
            || ![regexp {^(spare_\d+_\d+)_} $inst_name -> prefix]} {
            continue
        }
        set net [eco::net $net_name]
        set cells [dict get $clusters $prefix]
        set low [eco::pin_net [dict get $cells tielo] L_LO]
        set best NULL
        set best_area 0.0
        dict for {kind cell} $cells {
            set master [[$cell getMaster] getName]
            if {[string match tie* $kind] || [[$cell getMaster] isSequential]
                || $cell in $eco::used || ![eco::free $cell $low] || ![dict exists $areas $master]} {
                continue
            }
            set area 0.0
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    set area [expr {$area + [dict get $areas $master [[$iterm getMTerm] getName]]}]
                }
            }
            if {$area > $best_area} {
                set best $cell
                set best_area $area
            }
        }
        if {$best eq "NULL"} {
            error "eco_range: no free spare gate in $prefix to load $net_name beside $pin"
        }
        foreach iterm [$best getITerms] {
            if {[$iterm isInputSignal]} {
                eco::connect $best [[$iterm getMTerm] getName] $net
            }
        }
        eco::use $best
        lappend loaded $net $low
        puts [format "eco: %s, %s takes %s on its inputs (%.4f um2 of gate) beside %s" \
            $change [$best getName] $net_name $best_area $pin]
    }
    if {![llength $loaded]} {
        return
    }
    eco::report_gates "range flag"
    global_route -start_incremental
    foreach net [lsort -unique $loaded] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_${change}_antennas_load_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
    eco::write
}

load_antenna_pins range
eco::check_antennas range
