# ==============================================================================
# eco.tcl                               Spare queries and incremental reroute
# ==============================================================================

namespace eval eco {
    variable touched  {}
    variable used     {}
    variable limit    30
    variable unit     1000
    variable fanout   8
}

# ==============================================================================
# Database
# ==============================================================================

proc eco::open_db {} {
    variable unit
    foreach name {ECO_IN ECO_OUT ECO_VARS ECO_REPORTS SLOE_ROOT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "eco: $name is not set"
        }
    }
    foreach path [list $::env(ECO_IN) $::env(ECO_VARS)] {
        if {![file readable $path]} {
            error "eco: cannot read $path"
        }
    }

    # The flow's own settings, for the router's layers and iterations
    set channel [open $::env(ECO_VARS)]
    set text [read $channel]
    close $channel
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION} {
        if {![regexp -line "^set env\\($name\\) \"(\[^\"\]*)\"" $text -> value]} {
            error "eco: $name is not set in $::env(ECO_VARS)"
        }
        set ::env($name) $value
    }
    read_db $::env(ECO_IN)
    set unit [[ord::get_db_block] getDbUnitsPerMicron]

    source $::env(SLOE_ROOT)/flow/fastroute.tcl
    source $::env(SLOE_ROOT)/flow/route_prepare.tcl
    if {[routing]} {
        global_route -start_incremental
    }
}

# ECO_ROUTE=0 writes the edited database unrouted, to check the edits alone
proc eco::routing {} {
    return [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "0"}]
}

# ==============================================================================
# Queries
# ==============================================================================

proc eco::centre {inst} {
    variable unit
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc eco::distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc eco::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The net at the head of a buffer chain
proc eco::root {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc eco::loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The nets of the signal's buffer tree that are below the kit's fanout limit
# of 8 and have a driver. A load added to a full net would break the limit,
# so a new load takes one of these.
proc eco::room_nets {net} {
    variable fanout
    set room {}
    set nets [list [root $net]]
    while {[llength $nets]} {
        set nets [lassign $nets candidate]
        if {[loads $candidate] < $fanout && [driver $candidate] ne "NULL"} {
            lappend room $candidate
        }
        foreach iterm [$candidate getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[output_iterm $load] getNet]
            }
        }
    }
    if {![llength $room]} {
        error "eco: no net of [$net getName]'s buffer tree has room for another load"
    }
    return $room
}

# Of those nets, the one whose driver lies nearest the new load
proc eco::tap {net inst} {
    set best NULL
    foreach candidate [room_nets $net] {
        set near [distance [driver $candidate] $inst]
        if {$best eq "NULL" || $near < $best_distance} {
            set best $candidate
            set best_distance $near
        }
    }
    if {$best ne $net} {
        puts "eco: [[$inst getMaster] getName] [$inst getName] takes [$net getName] from [$best getName]"
    }
    return $best
}

proc eco::net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

# The register of an RTL name, whatever suffix synthesis gave it
proc eco::register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

# Spare clusters by name prefix, each a dict of kind to instance
proc eco::clusters {} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_\d+_\d+)_([a-z0-9_]+)$} [$inst getName] -> prefix kind]} {
            dict set clusters $prefix $kind $inst
        }
    }
    if {![dict size $clusters]} {
        error "eco: no spare cells in the database"
    }
    return $clusters
}

# A combinational spare is free while every input is on its cluster's
# tie-low net and its output drives nothing.
proc eco::free {inst low} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                return 0
            }
        } elseif {[$iterm getNet] ne $low} {
            return 0
        }
    }
    return 1
}

# A spare flop may be used only where A already clocks it from a leaf of
# the tree and shifts it on a scan chain.
proc eco::flop_ready {flop} {
    set clock [pin_net $flop CLK]
    set buffer [driver $clock]
    if {$buffer eq "NULL" || ![string match clkbuf_leaf_* [$buffer getName]]} {
        return 0
    }
    set from [driver [pin_net $flop SCD]]
    if {$from eq "NULL" || ![[$from getMaster] isSequential]} {
        return 0
    }
    foreach iterm [[pin_net $flop Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return 1
        }
    }
    return 0
}

# ==============================================================================
# Edits
# ==============================================================================

proc eco::touch {net} {
    variable touched
    if {$net ne "NULL" && $net ni $touched} {
        lappend touched $net
    }
}

proc eco::use {inst} {
    variable used
    if {$inst ni $used} {
        lappend used $inst
    }
}

# Spare cells and their tie nets are dont_touch, which odb enforces, so the
# flags are cleared before a pin moves.
proc eco::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm connect $net
        touch $net
    }
}

proc eco::new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# ==============================================================================
# Report and reroute
# ==============================================================================

proc eco::report_gates {change} {
    variable used
    variable limit
    puts "eco: $change uses [llength $used] spare cells (at most $limit)"
    foreach inst $used {
        lassign [centre $inst] x y
        puts [format "eco:   %-24s %-18s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
    }
    if {[llength $used] > $limit} {
        error "eco: $change uses [llength $used] cells, over the limit of $limit"
    }
    foreach inst $used {
        if {![string match spare_* [$inst getName]]} {
            error "eco: [$inst getName] is not a spare cell"
        }
    }
}

# Only the touched nets lose their wires. Global routing gives them new
# guides, and the detailed router routes them around the frozen rest. No
# antenna repair runs, because a diode would be a new cell, and jumpers
# left 61 of 62 routing violations after three passes on one net.
proc eco::reroute {change} {
    variable touched
    set nets {}
    set emptied 0
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr emptied
        } else {
            lappend nets [$net getName]
        }
    }
    puts "eco: rerouting [llength $nets] nets, $emptied emptied nets removed"
    puts "eco: [join $nets { }]"
    if {![routing]} {
        puts "eco: ECO_ROUTE is 0, nothing is routed"
        return
    }

    set reports $::env(ECO_REPORTS)/eco_$change
    file mkdir $::env(ECO_REPORTS)
    global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
    detailed_route -output_drc ${reports}_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
}

# Nets with a VIOLATED line in a check_antennas report
proc eco::antenna_nets {report} {
    set nets {}
    set net ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
        } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# The database is written before each antenna verdict, so that a failure can
# be looked at. The detailed router also reroutes neighbours of the changed
# nets: on run 019's database it gave an untouched net of A, p4_rgb565, a
# Metal3 run of 283.9 times its gate area, against the limit of 200. A net
# over the rules loses its wires and is routed again, which cleared that net
# in one pass. No diode is added, since it would be a new cell.
proc eco::check_antennas {change} {
    if {![routing]} {
        return
    }
    set passes 3
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set report $::env(ECO_REPORTS)/eco_${change}_antennas_$pass.log
        set violations [::check_antennas -report_file $report]
        if {$violations == 0} {
            puts "eco: $change leaves no antenna violation"
            return
        }
        set nets [antenna_nets $report]
        if {[llength $nets] != $violations} {
            error "eco: $change, $violations nets over the antenna rules, [llength $nets] of them read from $report"
        }
        if {$pass == $passes} {
            error "eco: $change leaves $violations nets over the antenna rules after [expr {$passes - 1}] reroutes: $nets"
        }
        puts "eco: $change, pass $pass, rerouting the nets over the antenna rules: [join $nets { }]"
        global_route -start_incremental
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $::env(ECO_REPORTS)/eco_${change}_antennas_drc_$pass.rpt \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
        if {![design_is_routed]} {
            error "eco: the design has unrouted nets"
        }
        eco::write
    }
}

proc eco::write {} {
    write_db $::env(ECO_OUT)
    puts "eco: wrote $::env(ECO_OUT)"
}
