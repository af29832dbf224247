# ==============================================================================
# route_repair.tcl                      Timing repair on the routed design
# ==============================================================================

# Written as the hook ahead of the filler cells (PRE_FILLCELL_TCL) and kept
# out of the flow, since the rewired nets cost more setup than the repair
# gains. Slew and capacitance are repaired first, then setup by sizing and
# hold by delay buffers, on extracted parasitics. Only new and resized cells
# are legalized, and the router then rewires the nets whose pins changed.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc report_repair {title} {
    puts "route_repair: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_tns -min -digits 3
    puts "route_repair: setup endpoints [sta::endpoint_violation_count max],\
        hold endpoints [sta::endpoint_violation_count min],\
        slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

# ==============================================================================
# Extraction
# ==============================================================================

# Extraction runs in a session of its own. Run in this session, it sent the
# router's first pass over the changes past 450,000 violations at 30 % in
# three trials on run 013's routed database. With the SPEF read from
# outside, sizing and hold buffers stood at 9,210 at 80 % of that pass.
set spef $::env(RESULTS_DIR)/5_2_route.spef
exec env SLOE_EXTRACT_DB=$::env(RESULTS_DIR)/5_2_route.odb SLOE_EXTRACT_SPEF=$spef \
    $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit $::env(SLOE_ROOT)/flow/route_extract.tcl >& $::env(LOG_DIR)/5_3_extract.log
read_spef $spef
report_repair "routed, extracted"

# ==============================================================================
# Wires that the router cannot read back
# ==============================================================================

# A wire that ends at an off-grid macro or port pin is stored with a
# zero-length extension, which the router reads back as a diagonal step
# (DRT-1010). Rewriting those ends left breaks that the router's final
# connectivity check refused (DRT-0206), so such nets are routed anew.
proc extended_nets {block} {
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT_EXT} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

set unread [extended_nets $block]

# ==============================================================================
# Cells before repair
# ==============================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# ==============================================================================
# Repair
# ==============================================================================

# Layers and capacities as in global routing, which this stage does not set
source $::env(SLOE_ROOT)/flow/fastroute.tcl
source $::env(SLOE_ROOT)/flow/route_prepare.tcl
global_route -start_incremental

# The scan-enable nets are kept out of the slew and fanout repair. On run
# 013's routed database, buffering them drove the router's first pass over
# the changes to 477,175 violations, and without them it ended at 23,375.
set kept {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 1
        lappend kept [$iterm getNet]
    }
}
puts "route_repair: [llength $kept] scan-enable nets kept"
repair_design -verbose
foreach net $kept {
    $net setDoNotTouch 0
}

# No buffering, cloning or pin swaps for setup, so the changes stay local
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(SLOE_ROUTE_HOLD_MARGIN) -match_cell_footprint -verbose
report_repair "repaired, before legalization"

# ==============================================================================
# Legalization of changed cells
# ==============================================================================

# Cells that repair left alone are locked, so the detailed placer moves only
# new and resized ones and the routed wiring around them stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex $before($name) 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Rewiring
# ==============================================================================

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
        continue
    }
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach net $unread {
    dict set nets [$net getName] $net
}

set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "route_repair: [llength $changed] cells changed, [llength $unread] nets with extended ends,\
    wires of $destroyed nets removed"

source $::env(SLOE_ROOT)/flow/supplies.tcl
global_route -end_incremental -allow_congestion -verbose

# ==============================================================================
# Detailed routing
# ==============================================================================

# The router can stop in its final connectivity check on a net that the ECO
# did not touch (DRT-0206, a pin not visited). The nets it names are found in
# the stage log, their wires removed, and the routing run once more.
proc unvisited_nets {log offset} {
    set names {}
    set handle [open $log]
    seek $handle $offset
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Error: (\S+) \d+ pins? not visited} $line -> name]} {
            lappend names [string map {\\ {}} $name]
        }
    }
    close $handle
    return [lsort -unique $names]
}

set log $::env(LOG_DIR)/5_3_fillcell.tmp.log
set attempt 1
while 1 {
    set offset [file size $log]
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1} message]} {
        break
    }
    set names [unvisited_nets $log $offset]
    puts "route_repair: detailed route attempt $attempt failed ($message), [llength $names] nets not connected"
    if {$attempt >= 2 || ![llength $names]} {
        error "route_repair: detailed route failed: $message"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "route_repair: wires of $name removed"
        }
    }
    incr attempt
}

# The diodes' incremental route marks congested guides, which the router
# then refuses (DRT-0352), although the route of the changes above allowed
# congestion. Such guides are written again without the mark.
proc clear_congested_guides {block} {
    set cleared 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} {
                continue
            }
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr cleared
        }
    }
    puts "route_repair: congestion mark cleared on $cleared guides"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    clear_congested_guides $block
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log
if {![design_is_routed]} {
    error "route_repair: the design has unrouted nets"
}

# ==============================================================================
# Result
# ==============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_repair.spef
read_spef $::env(RESULTS_DIR)/5_3_repair.spef
report_repair "repaired, routed, extracted"
