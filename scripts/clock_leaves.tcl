# ==============================================================================
# clock_leaves.tcl                      Table of clk leaves and their taps
# ==============================================================================

# Usage: openroad -no_init -threads 2 -exit scripts/clock_leaves.tcl, with
# LEAVES_DB (a database of the tree stage or later), LEAVES_SDC and LEAVES_OUT
# (the table) set. Arrivals are read at the slow corner on a global route of
# the whole design, as the balance and the trim read them.

set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(SLOE_ROOT) $root

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(LEAVES_DB)
read_sdc $::env(LEAVES_SDC)
source $root/flow/layer_rc.tcl
source $root/flow/cts_route.tcl
sloe_clock_estimate
sta::find_timing_cmd 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Helpers
proc arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_leaves: no timing pin for [[$iterm getInst] getName]"
    }
    set time [sloe_clock_arrival $pin]
    if {$time < 0} {
        error "clock_leaves: no clk arrival at [[$iterm getInst] getName]"
    }
    return [format %.3f $time]
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "clock_leaves: [$inst getName] has no clock input"
}

proc driver {inst} {
    set net [[clock_input $inst] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set feed [$net getFirstOutput]
    return [expr {$feed eq "NULL" ? "NULL" : [$feed getInst]}]
}

proc span {net} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [format %.0f [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
}

# Leaves
set out [open $::env(LEAVES_OUT) w]
puts $out [join {leaf leaf_master sinks latest earliest delay_cells gated unit unit_master unit_in \
    local local_master local_in region region_master region_in region_span quadrant quadrant_in quadrant_span} "\t"]

set count 0
foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_(leaf|sram)_[0-9]+$} [$leaf getName]]} {
        continue
    }
    set times {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend times [arrival $iterm]
        }
    }

    # Up through the delay cells to the unit, then the taps
    set delays 0
    set unit [driver $leaf]
    while {[string match clkdly_* [$unit getName]]} {
        incr delays
        set unit [driver $unit]
    }
    set gated [expr {[string match *lgcp* [[$unit getMaster] getName]] ? 1 : 0}]
    set taps {}
    set inst $unit
    while {[set inst [driver $inst]] ne "NULL"} {
        lappend taps $inst
    }
    lassign $taps local region quadrant

    puts $out [join [list [$leaf getName] [[$leaf getMaster] getName] [llength $times] \
        [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] $delays $gated \
        [$unit getName] [[$unit getMaster] getName] [arrival [clock_input $unit]] \
        [$local getName] [[$local getMaster] getName] [arrival [clock_input $local]] \
        [$region getName] [[$region getMaster] getName] [arrival [clock_input $region]] \
        [span [[$region findITerm X] getNet]] \
        [$quadrant getName] [arrival [clock_input $quadrant]] [span [[$quadrant findITerm X] getNet]]] "\t"]
    incr count
}
close $out

if {$count == 0} {
    error "clock_leaves: no clk leaves in $::env(LEAVES_DB)"
}
puts "clock_leaves: $count leaves written to $::env(LEAVES_OUT)"
