# ==============================================================================
# check_reset_boundary.tcl              Resets reach the fill boundary on edges
# ==============================================================================

# Each reset alone leaves the other side of the fill boundary running. A data
# pin on that side must therefore not see the reset's asynchronous assertion
# through logic, only through a synchronizer, or a flop there can capture a
# signal that changes between clock edges.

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
# Data pins that a reset reaches through logic
# ==============================================================================

# Every data pin that the outputs of one reset synchronizer reach through
# enabled arcs. The trace starts at the synchronizer's flops, because the
# timer does not trace on from a clear pin.
proc reached_data_pins {synchronizer} {
    set starts {}
    foreach cell [all_registers -cells] {
        if {[string match "$synchronizer.*" [get_full_name $cell]]} {
            foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
                lappend starts $pin
            }
        }
    }
    if {![llength $starts]} {
        error "check_reset_boundary: no flops of $synchronizer"
    }
    set pins {}
    foreach pin [get_fanout -from $starts -endpoints_only -flat -trace_arcs enabled] {
        if {[get_name $pin] eq "D"} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

set failures 0

# rst_n alone: the channel's clk half keeps running
set running {}
foreach pin [reached_data_pins u_core_reset] {
    if {[string match {*clear_sync*} $pin]} {
        continue
    }
    if {[string match {u_texture.u_fill_channel.u_clk_half.*} $pin]} {
        lappend running $pin
    }
}
if {[llength $running]} {
    puts "FAIL core_reset  [llength $running] data pins in the fill channel see rst_n through logic, first [lindex $running 0]"
    incr failures
} else {
    puts "PASS core_reset  no data pin of the fill channel's clk half sees rst_n through logic"
}

# mrst_n alone: every clk register outside the channel keeps running
set running {}
foreach pin [reached_data_pins u_mem_reset_clk] {
    if {[string match {u_texture.u_fill_channel.*} $pin]} {
        continue
    }
    if {[string match {u_mem_reset_clk.*} $pin] || [string match {*clear_sync*} $pin]} {
        continue
    }
    lappend running $pin
}
if {[llength $running]} {
    puts "FAIL memory_reset  [llength $running] data pins outside the fill channel see mrst_n through logic, first [lindex $running 0]"
    incr failures
} else {
    puts "PASS memory_reset  no data pin outside the fill channel sees mrst_n through logic"
}

puts [expr {$failures ? "check_reset_boundary: FAIL, $failures failed" : "check_reset_boundary: PASS"}]
if {$failures} {
    exit 1
}
