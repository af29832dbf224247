# ==============================================================================
# check_clock_tree.tcl                  Insertion delay and skew of the tree
# ==============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

namespace eval check {
    variable failures 0
    variable listed   10

    # Limits in ns
    #         clock  insertion  skew
    variable limits {
              clk    2.50       0.35
              mclk   2.50       0.35
    }
}

proc check::report {name ok text} {
    variable failures
    if {$ok} {
        puts [format "PASS %-20s %s" $name $text]
    } else {
        puts [format "FAIL %-20s %s" $name $text]
        incr failures
    }
}

# A setting from the flow's vars.tcl, with FLOW_HOME and the like filled in
proc check::setting {text name} {
    if {![regexp -line "^set env\\($name\\) \"(\[^\"\]*)\"" $text -> value]} {
        error "check_clock_tree: $name is not set in $::env(SLOE_VARS)"
    }
    return [subst -nocommands -nobackslashes $value]
}

proc check::ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# ==============================================================================
# Inputs
# ==============================================================================

foreach name {SLOE_DB SLOE_VARS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "check_clock_tree: set $name to a readable file"
    }
}
set channel [open $::env(SLOE_VARS)]
set settings [read $channel]
close $channel

# The macro views are added when the flow's list lacks them.
set libraries [check::setting $settings SLOW_LIB_FILES]
if {[regexp -line {^set env\(ADDITIONAL_SLOW_LIBS\) } $settings]} {
    foreach lib [check::setting $settings ADDITIONAL_SLOW_LIBS] {
        if {$lib ni $libraries} {
            lappend libraries $lib
        }
    }
}
foreach lib $libraries {
    read_liberty $lib
}

read_db $::env(SLOE_DB)
if {[info exists ::env(SLOE_EDIT)] && $::env(SLOE_EDIT) ne ""} {
    source $::env(SLOE_EDIT)
}
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![llength [get_lib_cells -quiet $master]]} {
            error "check_clock_tree: no Liberty view of $master"
        }
        lappend macros [$inst getName]
    }
}

# Functional mode on the built tree, so every clock is propagated
unset -nocomplain ::env(SLOE_FLOW)
set ::clock_tree_built 1
read_sdc $root/constraints/sloe_pxp_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# ==============================================================================
# Parasitics
# ==============================================================================

# Estimates use the flow's own layer values where it sets them
if {[regexp -line {^set env\(LAYER_PARASITICS_FILE\) } $settings]} {
    source [check::setting $settings LAYER_PARASITICS_FILE]
} else {
    source [check::setting $settings PLATFORM_DIR]/setRC.tcl
}

set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}

if {[info exists ::env(SLOE_SPEF)] && $::env(SLOE_SPEF) ne ""} {
    if {![file readable $::env(SLOE_SPEF)]} {
        error "check_clock_tree: cannot read $::env(SLOE_SPEF)"
    }
    read_spef $::env(SLOE_SPEF)
    set parasitics "SPEF [file tail $::env(SLOE_SPEF)]"
} elseif {$routed} {
    # The extractor does not annotate the timer, so its SPEF is written to a
    # temporary file and read back.
    close [file tempfile spef_path .spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [check::setting $settings RCX_RULES]
    write_spef $spef_path
    set status [catch {read_spef $spef_path} message]
    file delete $spef_path
    if {$status} {
        error "check_clock_tree: extracted parasitics unreadable, $message"
    }
    set parasitics "extracted from the routes"
} elseif {$guided} {
    # The database keeps the guides but not the routes, so it is routed again
    # with the routing stage's layers and capacities.
    set tech [ord::get_db_tech]
    foreach {name level} [list MIN_ROUTING_LAYER [$block getMinRoutingLayer] MAX_ROUTING_LAYER [$block getMaxRoutingLayer]] {
        set ::env($name) [[$tech findRoutingLayer $level] getName]
    }
    if {![info exists ::env(SLOE_ROOT)]} {
        set ::env(SLOE_ROOT) $root
    }
    source $root/flow/route_prepare.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "check_clock_tree: parasitics $parasitics, slow corner, late arrivals"

# ==============================================================================
# Arrivals at the sinks
# ==============================================================================

# The clock edge that a sink acts on, taken from its clock-to-output arc or
# its setup check. A pin that drives a clock is a gate, not a sink.
proc check::active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q" combinational} && [sta::is_clock [$edge to_pin]]} {
            set active gate
            break
        }
        if {$role in {"Reg Clk to Q" "Latch En to Q" setup} && $active eq ""} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Late arrivals are used throughout, so every sink carries the same late
# derate of the SDC. Mixing early and late arrivals, as the skew and latency
# reports do, adds the derate window of the whole tree to the skew.
sta::find_timing_cmd 1

set arrivals [dict create]
set sink_pins [dict create]
set unclocked {}
set sink_count 0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [check::active_edge $vertex]
    if {$edge eq "gate"} {
        continue
    }
    incr sink_count
    set name [get_full_name $pin]
    dict set sink_pins $name $pin
    if {$edge eq ""} {
        lappend unclocked "$name (no clock arc)"
        continue
    }
    # The tag is the only place where this OpenSTA names a path's clock. A
    # tag that does not parse leaves the sink unclocked, which fails below.
    set found 0
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        if {![dict exists $arrivals $clock $name] || $time > [dict get $arrivals $clock $name]} {
            dict set arrivals $clock $name $time
        }
        set found 1
    }
    $paths finish
    if {!$found} {
        lappend unclocked $name
    }
}
check::report clock_sinks [expr {$sink_count > 0 && [llength $unclocked] == 0}] \
    [expr {[llength $unclocked] ? "[llength $unclocked] of $sink_count sinks reached by no propagated clock, first [lindex $unclocked 0]"
        : "$sink_count sinks, each reached by a propagated clock"}]

# ==============================================================================
# Verdicts by clock
# ==============================================================================

proc check::is_macro_pin {name} {
    upvar #0 macros macros
    return [expr {[string range $name 0 [expr {[string last / $name] - 1}]] in $macros}]
}

proc check::leaf_driver {name} {
    upvar #0 sink_pins sink_pins
    set net [get_nets -quiet -of_objects [dict get $sink_pins $name]]
    if {![llength $net]} {
        return "no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
        return "net [get_full_name $net]"
    }
    return [get_full_name [lindex $drivers 0]]
}

foreach {clock max_insertion max_skew} $check::limits {
    if {![dict exists $arrivals $clock]} {
        foreach rule {insertion skew macros} {
            check::report clock_${rule}_$clock 0 "no sink reached by $clock"
        }
        continue
    }
    set pins [dict get $arrivals $clock]
    set all [dict values $pins]
    set flops {}
    set macro_pins {}
    dict for {name time} $pins {
        if {[check::is_macro_pin $name]} {
            lappend macro_pins $name $time
        } else {
            lappend flops $time
        }
    }
    set earliest [tcl::mathfunc::min {*}$all]
    set latest   [tcl::mathfunc::max {*}$all]
    set mean     [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set skew     [expr {$latest - $earliest}]

    puts ""
    puts "$clock: [llength $all] sinks, [llength $flops] registers and [expr {[llength $macro_pins] / 2}] macro clock pins"
    puts "  arrival min [check::ns $earliest]  mean [check::ns $mean]  max [check::ns $latest] ns"
    foreach {title order} {latest -decreasing earliest -increasing} {
        puts "  $title $check::listed, ns"
        set sorted [lsort -real $order -stride 2 -index 1 $pins]
        foreach {name time} [lrange $sorted 0 [expr {2 * $check::listed - 1}]] {
            puts [format "    %8s  %s  (%s)" [check::ns $time] $name [check::leaf_driver $name]]
        }
    }

    check::report clock_insertion_$clock [expr {$latest * 1e9 <= $max_insertion}] \
        "max [check::ns $latest] ns, min [check::ns $earliest], mean [check::ns $mean], limit $max_insertion ns"

    if {[llength $flops]} {
        set register_min [tcl::mathfunc::min {*}$flops]
        set register_max [tcl::mathfunc::max {*}$flops]
        set register_text "registers [check::ns $register_min] to [check::ns $register_max] ns"
        set flop_spread "[check::ns [expr {$register_max - $register_min}]] ns"
    } else {
        set register_text "no registers"
        set flop_spread "none"
    }
    check::report clock_skew_$clock [expr {$skew * 1e9 <= $max_skew}] \
        "spread [check::ns $skew] ns over [llength $all] sinks, registers alone $flop_spread, limit $max_skew ns"

    # A macro must sit on the registers' tree, within the skew limit of
    # their earliest and latest arrival.
    if {![llength $macro_pins]} {
        check::report clock_macros_$clock 1 "no macro clock pin on $clock"
        continue
    }
    if {![llength $flops]} {
        check::report clock_macros_$clock 0 "[expr {[llength $macro_pins] / 2}] macro clock pins and no register on $clock"
        continue
    }
    set low  [expr {$register_min * 1e9 - $max_skew}]
    set high [expr {$register_max * 1e9 + $max_skew}]
    set outside {}
    set times {}
    foreach {name time} $macro_pins {
        lappend times $time
        if {$time * 1e9 < $low || $time * 1e9 > $high} {
            lappend outside "$name at [check::ns $time] ns"
        }
    }
    set macro_text "[expr {[llength $macro_pins] / 2}] macro clock pins at [check::ns [tcl::mathfunc::min {*}$times]] to [check::ns [tcl::mathfunc::max {*}$times]] ns"
    check::report clock_macros_$clock [expr {[llength $outside] == 0}] \
        [expr {[llength $outside] ? "$macro_text, [llength $outside] outside $register_text +-$max_skew, first [lindex $outside 0]"
            : "$macro_text, within $register_text +-$max_skew"}]
}

puts [expr {$check::failures ? "check_clock_tree: FAIL, $check::failures failed" : "check_clock_tree: PASS"}]
exit [expr {$check::failures ? 1 : 0}]
