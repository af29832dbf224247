# ==============================================================================
# check_b_paths.tcl                     Timing of the B-stepping paths
# ==============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

namespace eval check {
    variable failures    0
    variable round_tie   u_combiner.u_round_tie/u_cell
    variable status_tie  u_config.u_range_status_tie/u_cell
    variable synthesized ""
}

proc check::report {name problems figures} {
    variable failures
    set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    if {$figures ne ""} {
        lappend problems $figures
    }
    puts [format "%s %-8s %s" $verdict $name [join $problems "; "]]
}

# A setting from the flow's vars.tcl, with FLOW_HOME and the like filled in
proc check::setting {text name} {
    if {![regexp -line "^set env\\($name\\) \"(\[^\"\]*)\"" $text -> value]} {
        error "check_b_paths: $name is not set in $::env(SLOE_VARS)"
    }
    return [subst -nocommands -nobackslashes $value]
}

proc check::ns {value} {
    return [format %.3f $value]
}

proc check::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc check::pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Input pins that a net reaches through cells whose master matches pattern
proc check::loads_through {net pattern} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set output [output_iterm $inst]
            if {[regexp $pattern [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The cell behind a net, seen through buffers
proc check::driver_of {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The tie cells that now drive what a kept tie drove in synthesis. The
# floorplan's tie repair puts new ties in place of a tie that is not
# dont_touch, so the loads are taken from the synthesized database.
proc check::successors {name} {
    variable synthesized
    if {$synthesized eq ""} {
        set path [file join [file dirname $::env(SLOE_DB)] 1_synth.odb]
        if {[info exists ::env(SLOE_SYNTH_DB)] && $::env(SLOE_SYNTH_DB) ne ""} {
            set path $::env(SLOE_SYNTH_DB)
        }
        if {![file readable $path]} {
            error "$name is missing and no synthesized database at $path shows its loads"
        }
        set synthesized [odb::dbDatabase_create]
        odb::read_db $synthesized $path
    }
    set tie [[[$synthesized getChip] getBlock] findInst $name]
    if {$tie eq "NULL"} {
        error "$name is not in the synthesized database either"
    }
    set block [ord::get_db_block]
    set ties {}
    foreach load [loads_through [[output_iterm $tie] getNet] {^sg13g2_buf_}] {
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        set inst [$block findInst [[$load getInst] getName]]
        if {$inst eq "NULL"} {
            error "$load_name, a load of $name in synthesis, is gone"
        }
        set driver [driver_of [[$inst findITerm [[$load getMTerm] getName]] getNet]]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            error "$load_name, a load of $name in synthesis, is no longer driven by a tie cell"
        }
        if {$driver ni $ties} {
            lappend ties $driver
        }
    }
    if {![llength $ties]} {
        error "$name drove no logic in synthesis, so its constant was folded"
    }
    return $ties
}

# Moves one pin onto a net. The spare cells and their tie nets are
# dont_touch, which odb enforces, so the flag is cleared first.
proc check::rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

proc check::centre {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc check::distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc check::worst_path {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# ==============================================================================
# Inputs
# ==============================================================================

foreach name {SLOE_DB SLOE_VARS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "check_b_paths: set $name to a readable file"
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

# An edit that does not apply fails under its own name, so that a bad input
# never passes for the wrong reason.
read_db $::env(SLOE_DB)
if {[info exists ::env(SLOE_EDIT)] && $::env(SLOE_EDIT) ne "" && [catch {source $::env(SLOE_EDIT)} message]} {
    puts "FAIL b_edit   $message"
    exit 1
}
set block [ord::get_db_block]

# ==============================================================================
# Mode and clocks
# ==============================================================================

# The tree is taken as built once no register hangs on the clock port's net.
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        set tree_built 0
    }
}

unset -nocomplain ::env(SLOE_FLOW)
set ::clock_tree_built $tree_built
read_sdc $root/constraints/sloe_pxp_func.sdc
if {$tree_built} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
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
if {[info exists ::env(SLOE_SPEF)] && $::env(SLOE_SPEF) ne ""} {
    read_spef $::env(SLOE_SPEF)
    set parasitics "SPEF [file tail $::env(SLOE_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "check_b_paths: slow corner, [expr {$tree_built ? "propagated" : "ideal"}] clocks, parasitics $parasitics"

# ==============================================================================
# Rounding input at 0 and at 1
# ==============================================================================

# ROUND is forced on the tie's output, which overrides the constant that STA
# takes from the tie's Liberty function. The paths timed are those through
# the gates that ROUND reaches through buffers and inverters.
set problems {}
set figures {}
if {[catch {
    set ties [$block findInst $check::round_tie]
    if {$ties eq "NULL"} {
        set ties [check::successors $check::round_tie]
        lappend problems "u_round_tie is not in the database, its loads are driven by [join [lmap tie $ties {$tie getName}] {, }]"
    }

    set tie_pins {}
    set gates {}
    foreach tie $ties {
        lappend tie_pins [check::pin_of [check::output_iterm $tie]]
        foreach load [check::loads_through [[check::output_iterm $tie] getNet] {^sg13g2_(buf|inv)_}] {
            if {[$load getInst] ni $gates} {
                lappend gates [$load getInst]
            }
        }
    }
    if {![llength $gates]} {
        error "ROUND reaches no logic, so its constant was folded and B needs more than a re-tie"
    }
    set through [lmap gate $gates {check::pin_of [check::output_iterm $gate]}]

    # Every lerp channel must still see ROUND. Fewer means that its carry
    # logic was simplified with ROUND at 0.
    set channels {}
    foreach cell [get_cells -quiet u_combiner.g_lane*.g_channel*.sum_12*] {
        if {[regexp {g_lane\[(\d+)\]\.g_channel\[(\d+)\]} [get_full_name $cell] -> lane channel]} {
            dict set channels $lane.$channel 0
        }
    }
    foreach pin [get_fanout -from $through -endpoints_only -flat] {
        if {[regexp {g_lane\[(\d+)\]\.g_channel\[(\d+)\]} [get_full_name $pin] -> lane channel]
            && [dict exists $channels $lane.$channel]} {
            dict set channels $lane.$channel 1
        }
    }
    set reached [llength [lsearch -all [dict values $channels] 1]]
    if {$reached == 0 || $reached < [dict size $channels]} {
        error "ROUND reaches the lerp sum of $reached of [dict size $channels] channels, so its carry logic was simplified"
    }

    foreach value {0 1} {
        set_case_analysis $value $tie_pins
        set worst($value) [check::worst_path -through $through]
        unset_case_analysis $tie_pins
    }
    if {![llength $worst(1)]} {
        error "no timed path through the [llength $gates] gates of ROUND at 1"
    }
    lassign $worst(1) slack start end
    set figures "at 1 [check::ns $slack] ns ($start to $end)"
    if {$slack < 0} {
        lappend problems "negative slack at 1"
    }
    if {[llength $worst(0)]} {
        set slack [lindex $worst(0) 0]
        append figures ", at 0 [check::ns $slack] ns"
        if {$slack < 0} {
            lappend problems "negative slack at 0"
        }
    } else {
        append figures ", no timed path at 0"
    }
    append figures ", [llength $gates] gates reaching $reached channels"
} message]} {
    lappend problems $message
}
check::report b_round $problems $figures

# ==============================================================================
# Range flags into the status register
# ==============================================================================

# The B logic is wired in memory into the spare cluster nearest the status
# tie and timed like any other path: D = l0 | l1 | Q through the cluster's
# nor2, inverter and nand2 into its flop, and that flop's Q into the tie's
# loads. The new wires are estimated from the placement without buffers, so
# the figures hold with no spare buffer on the way. Clearing the flag is not
# modelled.
set problems {}
set figures {}
set parts {}
if {[catch {
    set anchors [$block findInst $check::status_tie]
    if {$anchors eq "NULL"} {
        set anchors [check::successors $check::status_tie]
        lappend problems "u_range_status_tie is not in the database, its loads are driven by [join [lmap tie $anchors {$tie getName}] {, }]"
    }

    set flags [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^u_texture\.u_address_(l\d+)\.(.*)$} [$inst getName] -> lane rest]} {
            continue
        }
        if {![dict exists $flags $lane]} {
            dict set flags $lane NULL
        }
        if {[string match range_flag* $rest] && [[$inst getMaster] isSequential]} {
            dict set flags $lane $inst
        }
    }
    set absent [dict keys [dict filter $flags value NULL]]
    if {[llength $absent]} {
        error "no range_flag flop in lane [join $absent { or }]"
    }
    if {[dict size $flags] != 2} {
        error "the sticky flag is modelled for two lanes, the database has [dict size $flags]"
    }
    set lanes [lsort [dict keys $flags]]

    set spare NULL
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+_\d+)_flop_} [$inst getName] -> prefix]
            && ($spare eq "NULL" || [check::distance $inst [lindex $anchors 0]] < [check::distance $spare [lindex $anchors 0]])} {
            set spare $inst
            set cluster $prefix
        }
    }
    if {$spare eq "NULL"} {
        error "no spare flop in the database"
    }
    foreach kind {nor2 nand2 inv} {
        set sticky($kind) [$block findInst ${cluster}_$kind]
        if {$sticky($kind) eq "NULL"} {
            error "cluster $cluster has no $kind"
        }
    }

    # Sticky flag
    set flag_nets {}
    foreach lane $lanes {
        set net [$block findNet u_texture.u_address_$lane.range_flag]
        if {$net eq "NULL"} {
            set net [[[dict get $flags $lane] findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "the range_flag flop of $lane drives no net"
        }
        lappend flag_nets $net
    }
    set any   [odb::dbNet_create $block b_sticky_any]
    set held  [odb::dbNet_create $block b_sticky_held]
    set next  [odb::dbNet_create $block b_sticky_next]
    set state [[$spare findITerm Q] getNet]
    if {$state eq "NULL"} {
        set state [odb::dbNet_create $block b_sticky_state]
        check::rewire $spare Q $state
    }
    check::rewire $sticky(nor2) A [lindex $flag_nets 0]
    check::rewire $sticky(nor2) B [lindex $flag_nets 1]
    check::rewire $sticky(nor2) Y $any
    check::rewire $sticky(inv) A $state
    check::rewire $sticky(inv) Y $held
    check::rewire $sticky(nand2) A $any
    check::rewire $sticky(nand2) B $held
    check::rewire $sticky(nand2) Y $next
    check::rewire $spare D $next

    # Status bit from the spare flop
    set status_pins {}
    foreach anchor $anchors {
        set loads [lsearch -all -inline -exact -not [[[check::output_iterm $anchor] getNet] getITerms] [check::output_iterm $anchor]]
        foreach load $loads {
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            check::rewire $inst $pin $state
            lappend status_pins [get_pins [$inst getName]/$pin]
        }
    }
    if {![llength $status_pins]} {
        error "u_range_status_tie drives nothing"
    }

    # The B nets exist in no SPEF, so every net is estimated again from the
    # placement for this part.
    estimate_parasitics -placement

    set spare_name [$spare getName]
    foreach lane $lanes pin {A B} {
        set flop [dict get $flags $lane]
        set path [check::worst_path -from [get_cells [$flop getName]] -through [get_pins [$sticky(nor2) getName]/$pin] \
            -to [get_pins $spare_name/D]]
        if {![llength $path]} {
            error "no timed path from the range_flag flop of $lane to $spare_name/D"
        }
        set slack [lindex $path 0]
        lappend parts "$lane [check::ns $slack] ns over [format %.0f [check::distance $flop $spare]] um"
        if {$slack < 0} {
            lappend problems "negative slack from $lane"
        }
    }
    set path [check::worst_path -from [get_cells $spare_name] -to $status_pins]
    if {![llength $path]} {
        error "no timed path from $spare_name to the status register"
    }
    lassign $path slack start end
    lappend parts "status [check::ns $slack] ns to $end"
    if {$slack < 0} {
        lappend problems "negative slack into the status register"
    }
    set figures "[join $parts {, }], through cluster $cluster on unbuffered wires"
} message]} {
    lappend problems $message
}
check::report b_range $problems $figures

puts [expr {$check::failures ? "check_b_paths: FAIL, $check::failures failed" : "check_b_paths: PASS"}]
exit [expr {$check::failures ? 1 : 0}]
