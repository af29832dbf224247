# ==============================================================================
# route_eco.tcl                         Timing repair round on the routed design
# ==============================================================================

# The flow reads the SDC with SLOE_FLOW set, so that shift paths are
# repaired for hold as well.
source $::env(SLOE_ROOT)/flow/route_eco_load.tcl
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers

# Layers and capacities as in global routing, which this session does not set
source $::env(SLOE_ROOT)/flow/fastroute.tcl
source $::env(SLOE_ROOT)/flow/route_prepare.tcl
global_route -start_incremental

# Nets that the repair changes are estimated from placement. The SPEF is read
# again over the estimate, so that every other net keeps its extraction. Read
# only after the estimate, or with cells removed after it, it leaves the
# resizer refusing to run (EST-0104).
estimate_parasitics -placement
read_signoff_spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
eco_figures "before repair"

# ==============================================================================
# Design before repair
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

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    set sum   0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        incr count
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set sum [expr {($sum * 31 + $x * 7 + $y) % 1000000007}]
        }
    }
    return "$count $sum"
}

array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
array set pins_before {}
array set wire_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set pins_before([$net getName]) [net_pins $net]
        set wire_before([$net getName]) [wire_signature $net]
    }
}

# ==============================================================================
# Clock leaves
# ==============================================================================

# Each early leaf gets the smallest cell that brings its earliest sink within
# the tolerance, or the largest that keeps its latest sink below the latest
# of clk. The delays are estimates for a cell ahead of a leaf buffer, and the
# next round's figures show what they gave. This comes ahead of the repairs,
# so that they see the new clock.
set clock_cells {sg13g2_buf_2 0.10 sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd2_1 0.40}
set times [clock_leaf_times $block]
set latest [tcl::mathfunc::max {*}[lmap item $times {lindex $item 2}]]
set clock_delays 0
foreach item [clock_early_leaves $times] {
    lassign $item leaf earliest last
    set need [expr {$latest - $::clock_tolerance - $earliest}]
    set room [expr {$latest - $last}]
    set chosen ""
    foreach {cell delay} $clock_cells {
        if {$delay <= $room} {
            set chosen $cell
            if {$delay >= $need} {
                break
            }
        }
    }
    if {$chosen eq ""} {
        puts "route_eco: clock leaf [$leaf getName] left, no cell fits in [format %.3f $room] ns"
        continue
    }
    insert_buffer -load_pins [get_pins [$leaf getName]/A] -buffer_cell [lindex [get_lib_cells */$chosen] 0] \
        -buffer_name eco_clock_delay -net_name eco_clock_net
    incr clock_delays
}
puts "route_eco: $clock_delays delay cells ahead of early clock leaves"
eco_figures "clock"

# ==============================================================================
# Slew and capacitance
# ==============================================================================

# Only nets that miss a limit at some corner are repaired. Every other net is
# dont_touch for the repair, the scan-enable nets too: on run 013's routed
# database, buffering those drove the router's first pass over the changes
# to 477,175 violations, against 23,375 without them.
proc limit_nets {block} {
    set nets [dict create]
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -scenes $corner
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
                continue
            }
            set pin [sta::find_pin $name]
            if {[set bterm [$block findBTerm $name]] ne "NULL"} {
                set net [$bterm getNet]
            } elseif {$pin ne "NULL" && [set iterm [sta::sta_to_db_pin $pin]] ne "NULL"} {
                set net [$iterm getNet]
            } else {
                error "route_eco: pin $name of the limit report not found"
            }
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

set failing [limit_nets $block]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$misses > 0 && [dict size $failing] == 0} {
    error "route_eco: $misses limit misses, but none read from the report"
}

set scan_enable {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set scan_enable [[$iterm getNet] getName] 1
    }
}

set held {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
        continue
    }
    if {![dict exists $failing $name] || [dict exists $scan_enable $name]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "route_eco: [dict size $failing] nets miss a limit, [llength $held] nets held"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
foreach net $held {
    $net setDoNotTouch 0
}

# Drivers still over a limit
# repair_design leaves some of these nets as they are, with the limit still
# missed on their extracted parasitics. The driver of each is given the next
# larger cell of its kind, twice at most.
proc larger_cell {inst} {
    set cell    [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    set library [get_name [get_property $cell library]]
    set base    [regsub {_[0-9]+$} [get_name $cell] {}]
    set area    [get_property $cell area]
    set best    ""
    foreach candidate [get_lib_cells $library/${base}_*] {
        set larger [get_property $candidate area]
        if {$larger <= $area || [get_property $candidate dont_use] || ![sta::equiv_cells $cell $candidate]} {
            continue
        }
        if {$best eq "" || $larger < [get_property $best area]} {
            set best $candidate
        }
    }
    return $best
}

set upsized 0
for {set pass 0} {$pass < 2} {incr pass} {
    set sized 0
    dict for {name net} [limit_nets $block] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net isDoNotTouch] || [dict exists $scan_enable $name]} {
            continue
        }
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [set cell [larger_cell $inst]] eq ""} {
            continue
        }
        replace_cell [sta::find_instance [string map {\\ {}} [$inst getName]]] $cell
        incr sized
    }
    incr upsized $sized
    if {!$sized} {
        break
    }
}
puts "route_eco: $upsized drivers sized up for their limits"
eco_figures "slew and capacitance"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_limits.rpt

# ==============================================================================
# Setup
# ==============================================================================

# Long nets of one-size gates
# Gates such as xnor2_1, nand4_1 and a22oi_1 have no larger size in the kit,
# and repair_timing buffers only nets with two loads or more. A buf_4 is
# placed at the output of each such gate on a failing path when its net has
# one or two loads and spans more than 60 um, as in placement.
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

set net_buffer   [lindex [get_lib_cells */sg13g2_buf_4] 0]
set net_buffers  0
for {set pass 0} {$pass < 2} {incr pass} {
    set chosen [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max 0] {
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
            if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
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
    dict for {name target} $chosen {
        lassign $target inst net
        set box [$inst getBBox]
        insert_buffer -net $net -buffer_cell $net_buffer -buffer_name eco_net_buffer \
            -location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]]
        incr net_buffers
    }
    puts "route_eco: net buffering pass $pass, [dict size $chosen] buffers"
}

# Sizing on the failing paths. The resizer's own buffering builds its trees
# from the global routes, which are stale on the nets buffered above
# (RSZ-0074), and cloning and pin swaps would reach past those paths.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -verbose
eco_figures "setup"

# ==============================================================================
# Hold
# ==============================================================================

# A delay cell at the pin of each endpoint that misses hold, when its setup
# slack can take it. The resizer reads its own estimates once it has changed
# a net, so it can call an endpoint met that sign-off's extraction fails: in
# run 027 it left an SRAM data pin at -0.004 ns in two rounds while it
# reported every endpoint above its margin. The cells therefore go in first,
# on sign-off's extraction, and again for whatever the resizer leaves.
# The endpoints are chosen before the first insertion, because an edit of
# the netlist frees the timer's path ends and reading one then crashes it.
proc hold_delay_cells {} {
    set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0]
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port] || [get_property $pin slack_max] < 1.5} {
            puts "route_eco: hold endpoint [get_full_name $pin] left, setup slack too small"
            continue
        }
        lappend endpoints [get_full_name $pin]
    }

    foreach name $endpoints {
        insert_buffer -load_pins [get_pins $name] -buffer_cell $delay_cell \
            -buffer_name eco_hold_delay -net_name eco_hold_net
    }
    return [llength $endpoints]
}

set delay_cells [hold_delay_cells]
repair_timing -hold -hold_margin $::env(SLOE_ECO_HOLD_MARGIN) -verbose
incr delay_cells [hold_delay_cells]
eco_figures "hold"

# ==============================================================================
# Legalization of changed cells
# ==============================================================================

# Cells that kept their master are locked, so that the detailed placer moves
# only new and resized ones and the wiring around them stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex $cell_before($name) 1] eq [[$inst getMaster] getName]} {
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

set added   0
set resized 0
set moved   0
set nets    [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)]} {
        incr added
    } elseif {[lindex $cell_before($name) 1] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex $cell_before($name) 0] ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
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

set destroyed 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "route_eco: $added cells added ($net_buffers net buffers, $delay_cells delay cells),\
    $resized resized, $moved moved, [dict size $nets] changed nets, wires of $destroyed of them removed here"

# The router reads a path whose turn is followed by a point with an
# extension as one diagonal segment and stops on it (DRT-1010). The reading
# is replayed here, and any net that it would refuse is routed anew.
source $::env(SLOE_ROOT)/flow/route_eco_wires.tcl
set diagonal [diagonal_nets $block]
foreach net $diagonal {
    odb::dbWire_destroy [$net getWire]
}
puts "route_eco: [llength $diagonal] nets with a diagonal read-back routed anew"

source $::env(SLOE_ROOT)/flow/supplies.tcl
global_route -end_incremental -verbose

# Distance by which a net's guides reach past the box of its pins
proc box_of {boxes} {
    lassign {} x0 y0 x1 y1
    foreach box $boxes {
        set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
        set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
        set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
        set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc guide_detour {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    lassign [box_of $pins] px0 py0 px1 py1
    lassign [box_of [lmap guide [$net getGuides] {$guide getBox}]] gx0 gy0 gx1 gy1
    return [expr {max($px0 - $gx0, 0) + max($gx1 - $px1, 0) + max($py0 - $gy0, 0) + max($gy1 - $py1, 0)}]
}

# Detours of the incremental route
# The route counts the guides of every routed net against the derated
# capacity, so a net that is routed again can go round crowded regions. On
# run 016's database two one-load nets of resized cells went from 260 and
# 221 um of wire to 1,938 and 1,838 um, and setup from -3.020 to -4.345 ns.
# At full capacity 133 changed nets still reached more than 100 um past
# their pins, and box guides over the pins left the detailed router at
# 1,637 violations after nine passes. A net that goes round and was routed
# before the round gets its guides from the input database back instead,
# and the router extends them to pins that moved.
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(SLOE_ECO_DB)
set input_block [[$input_db getChip] getBlock]
set tech [ord::get_db_tech]

set unguided {}
set detours  0
set detour   0
set restored 0
dict for {name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        lappend unguided $name
        continue
    }
    set excess [expr {[guide_detour $net] / double($dbu)}]
    set detour [expr {max($detour, $excess)}]
    if {$excess <= 100} {
        continue
    }
    incr detours
    set input_net [$input_block findNet $name]
    if {$input_net eq "NULL" || ![llength [$input_net getGuides]]} {
        continue
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide [$input_net getGuides] {
        set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
                      [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] 0]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
    }
    incr restored
}
odb::dbDatabase_destroy $input_db
if {[llength $unguided]} {
    error "route_eco: [llength $unguided] changed nets without global routes, [lrange $unguided 0 9]"
}
puts [format "route_eco: %d changed nets guided more than 100 um past their pins, at most %.0f um,\
    %d of them given their input guides" $detours $detour $restored]

# ==============================================================================
# Detailed routing
# ==============================================================================

# The router can stop in its final connectivity check on a net that the ECO
# did not touch (DRT-0206, a pin not visited). The nets it names are found in
# the round's log, their wires removed, and the routing run once more.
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

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set log $::env(SLOE_ECO_LOG)
for {set attempt 1} {1} {incr attempt} {
    flush stdout
    set offset [file size $log]
    if {![catch {detailed_route {*}$route_args} message]} {
        break
    }
    flush stdout
    set names [unvisited_nets $log $offset]
    puts "route_eco: detailed route attempt $attempt failed ($message), [llength $names] nets not connected"
    if {$attempt >= 2 || ![llength $names]} {
        error "route_eco: detailed route failed: $message"
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "route_eco: wires of $name removed"
        }
    }
}

# The diodes' incremental route marks congested guides, which the router
# then refuses (DRT-0352). Such guides are written again without the mark.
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
    puts "route_eco: congestion mark cleared on $cleared guides"
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    clear_congested_guides $block
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "route_eco: the design has unrouted nets"
}

# ==============================================================================
# Fill and result
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(SLOE_ROOT)/flow/supplies.tcl

set rewired 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists wire_before($name)] || $wire_before($name) ne [wire_signature $net]} {
        incr rewired
    }
}
puts "route_eco: $antenna_rounds antenna rounds, $rewired nets rewired in all"
puts "route_eco: round took [expr {([clock seconds] - $start) / 60}] min"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SLOE_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
