# ==============================================================================
# check_reset_boundary.tcl              Resets reach the fill boundary on edges
# ==============================================================================

# Each reset alone leaves the other side of the fill boundary running. Its
# asynchronous assertion must reach the data pins of the running side only
# through a synchronizer, and the same holds for a flop being reset whose
# output feeds the running side, or a running flop can capture a signal that
# changes between clock edges.

set root [file dirname [file dirname [file normalize [info script]]]]

foreach name {SLOE_DB SLOE_VARS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "check_reset_boundary: set $name to a readable file"
    }
}

set channel [open $::env(SLOE_VARS)]
set settings [read $channel]
close $channel
if {![regexp -line {^set env\(SLOW_LIB_FILES\) "(.*)"$} $settings -> libraries]} {
    error "check_reset_boundary: SLOW_LIB_FILES is not in $::env(SLOE_VARS)"
}
foreach lib [subst -nocommands -nobackslashes $libraries] {
    read_liberty $lib
}
read_db $::env(SLOE_DB)
if {[info exists ::env(SLOE_EDIT)] && $::env(SLOE_EDIT) ne ""} {
    source $::env(SLOE_EDIT)
}

# Functional mode, so the test-mode reset bypass is off
unset -nocomplain ::env(SLOE_FLOW)
read_sdc $root/constraints/sloe_pxp_func.sdc

# ==============================================================================
# Netlist helpers
# ==============================================================================

# Fanout endpoints through enabled arcs. The timer stops at a clear or set
# pin and does not trace on to the flop's output.
proc endpoints {from} {
    return [get_fanout -from $from -endpoints_only -flat -trace_arcs enabled]
}

# Outputs that a pin clears or sets asynchronously, none for other pins
proc cleared_outputs {pin} {
    set outputs {}
    foreach edge [concat {*}[get_timing_edges -from $pin]] {
        if {[$edge role] eq "Reg Set/Clr"} {
            lappend outputs [$edge to_pin]
        }
    }
    return $outputs
}

# First stages of sync_bit (first) and reset_sync (stages[0]) instances, as
# synthesis names them. The second stages are named q and stages[1].
proc first_stage {cell} {
    return [regexp {(^|\.)(u_\w*sync\.first|u_\w*reset\w*\.(g_\w+\.)?stages\[0\])(\$|$)} $cell]
}

# Functional data pins of the flops. A scan flop takes SCD only while
# scan_en is high, which the functional mode rules out, and the timer keeps
# that pin's setup check all the same.
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    if {[get_name $pin] eq "D"} {
        dict set data_pins [get_full_name $pin] 1
    }
}

proc data_endpoints {from} {
    set pins {}
    foreach pin [endpoints $from] {
        if {[dict exists $::data_pins [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ==============================================================================
# Asynchronously asserted nets
# ==============================================================================

# The reset port and the outputs of every flop that it clears or sets. The
# trace does not continue through the outputs of ordinary flops that the
# synchronized reset clears, which is a known limit of this check.
proc asserted_net {port} {
    set ports [get_ports -quiet $port]
    if {![llength $ports]} {
        error "check_reset_boundary: no port $port"
    }
    set starts $ports
    set flops {}
    foreach pin [endpoints $ports] {
        set outputs [cleared_outputs $pin]
        if {[llength $outputs]} {
            lappend flops [get_full_name [get_cells -of_objects $pin]]
            lappend starts {*}$outputs
        }
    }
    if {![llength $flops]} {
        error "check_reset_boundary: $port asserts no flop asynchronously"
    }
    return [list $starts [lsort -unique $flops]]
}

# ==============================================================================
# Rules
# ==============================================================================

# judge RULE PORT RESET RUNNING: the data pins that the reset of PORT
# reaches. A pin of a running flop fails the rule RULE, and a pin of a flop
# being reset fails RULE_flops when that flop's outputs reach a running data
# pin. RESET and RUNNING tell a flop's side from its name.
proc judge {rule port reset running} {
    lassign [asserted_net $port] starts asserting
    set reached [data_endpoints $starts]
    if {![llength $reached]} {
        error "check_reset_boundary: $port reaches no data pin"
    }

    set direct {}
    set synchronized 0
    set traced 0
    set hops {}
    foreach pin $reached {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[first_stage $name]} {
            incr synchronized
            continue
        }
        if {$name in $asserting} {
            continue
        }
        if {[$running $name]} {
            lappend direct [get_full_name $pin]
            continue
        }
        if {![$reset $name]} {
            continue
        }

        incr traced
        set targets {}
        foreach target [data_endpoints [get_pins -of_objects $cell -filter "direction==output"]] {
            set sink [get_full_name [get_cells -of_objects $target]]
            if {![first_stage $sink] && [$running $sink]} {
                lappend targets [get_full_name $target]
            }
        }
        if {[llength $targets]} {
            set line "[get_full_name $pin] -> [lindex $targets 0]"
            if {[llength $targets] > 1} {
                append line " and [expr {[llength $targets] - 1}] more"
            }
            lappend hops $line
        }
    }

    set failed 0
    if {[llength $direct]} {
        puts "FAIL $rule  [llength $direct] flops on the running side take $port through logic"
        foreach pin $direct {
            puts "  $pin"
        }
        incr failed
    } else {
        puts "PASS $rule  no flop on the running side takes $port through logic"
    }
    if {[llength $hops]} {
        puts "FAIL ${rule}_flops  [llength $hops] flops take $port as data and feed the running side"
        foreach line $hops {
            puts "  $line"
        }
        incr failed
    } else {
        puts "PASS ${rule}_flops  no flop that takes $port as data feeds the running side (cleared asynchronously [llength $asserting], synchronizer inputs $synchronized, other data pins $traced)"
    }
    return $failed
}

# ==============================================================================
# Sides of the boundary
# ==============================================================================

set clk_registers [dict create]
foreach cell [all_registers -clock clk -cells] {
    dict set clk_registers [get_full_name $cell] 1
}

proc in_channel {cell} {
    return [string match {u_texture.u_fill_channel.*} $cell]
}

proc outside_channel {cell} {
    return [expr {![in_channel $cell]}]
}

proc outside_channel_clk {cell} {
    return [expr {![in_channel $cell] && [dict exists $::clk_registers $cell]}]
}

# Neither side may be empty
foreach {test description} {in_channel "in the fill channel" outside_channel_clk "on clk outside the fill channel"} {
    set count 0
    foreach cell [all_registers -cells] {
        incr count [$test [get_full_name $cell]]
    }
    if {!$count} {
        error "check_reset_boundary: no register $description"
    }
}

# ==============================================================================
# Verdicts
# ==============================================================================

# rst_n alone: the fill channel keeps running. Its mclk half is reached only
# through synchronizers.
set failures [judge core_reset rst_n outside_channel in_channel]

# mrst_n alone: every clk register outside the channel keeps running
incr failures [judge memory_reset mrst_n in_channel outside_channel_clk]

puts [expr {$failures ? "check_reset_boundary: FAIL, $failures failed" : "check_reset_boundary: PASS"}]
if {$failures} {
    exit 1
}
