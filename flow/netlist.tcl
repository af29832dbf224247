# ==============================================================================
# netlist.tcl                           Clock, synchronizer and chain tracing
# ==============================================================================

namespace eval sloe {}

proc sloe::is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc sloe::is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc sloe::input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

proc sloe::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

# The cell output or input port that drives a net, seen through buffers,
# inverters and clock gates: an iterm, "port NAME", or "none"
proc sloe::source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set net [[input_pin $inst] getNet]
        } elseif {[regexp {gcp} [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $driver
        }
    }
    error "netlist: tracing back from [$net getName] did not end"
}

# The clock port behind a flip-flop's clock pin, or empty
proc sloe::clock_of {inst} {
    set source [source_of [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] ne "port"} {
        return ""
    }
    return [lindex $source 1]
}

# Input pins and output ports that a net reaches, through buffers and inverters
proc sloe::loads_of {net} {
    set pins {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer [$inst getMaster]]} {
                lappend pending [[output_pin $inst] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# ==============================================================================
# Flip-flops and synchronizers
# ==============================================================================

# Dict of every scan flip-flop to the clock port that reaches it
proc sloe::scan_flops {} {
    set flops [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst]} {
            dict set flops $inst [clock_of $inst]
        }
    }
    return $flops
}

# A synchronizer's first stage takes its data straight from a flip-flop on the
# other clock, or a constant while an input port clears it. Returns a dict of
# first stage to the flip-flops that its output reaches.
proc sloe::first_stages {flops} {
    set found [dict create]
    dict for {inst clock} $flops {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set source [source_of [[$inst findITerm D] getNet]]
        if {[lindex $source 0] eq "port" || $source eq "none"} {
            continue
        }
        set driver [$source getInst]
        set first 0
        if {[dict exists $flops $driver] && [dict get $flops $driver] ne $clock} {
            set first 1
        } elseif {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            set first [expr {[lindex [source_of [[$inst findITerm RESET_B] getNet]] 0] eq "port"}]
        }
        if {!$first} {
            continue
        }
        set next {}
        foreach pin [lindex [loads_of [[$inst findITerm Q] getNet]] 0] {
            if {[[$pin getMTerm] getName] eq "D" && [dict exists $flops [$pin getInst]]} {
                lappend next [$pin getInst]
            }
        }
        dict set found $inst $next
    }
    return $found
}

# ==============================================================================
# Chains
# ==============================================================================

# Follows chain INDEX from scan_in to scan_out. Returns the flip-flops in
# order, or an error text starting with "broken".
proc sloe::trace_chain {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        return "broken: no port scan_in\[$index\]"
    }
    set net [$port getNet]
    set chain {}
    set seen [dict create]
    while {1} {
        lassign [loads_of $net] pins ports
        set next {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SCD"} {
                lappend next [$pin getInst]
            }
        }
        if {[llength $next] == 0} {
            if {"scan_out\[$index\]" in $ports} {
                return $chain
            }
            return "broken: chain $index ends after [llength $chain] flip-flops at ports {$ports}"
        }
        if {[llength $next] > 1} {
            return "broken: chain $index forks after [llength $chain] flip-flops"
        }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} {
            return "broken: chain $index loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend chain $inst
        set net [[$inst findITerm Q] getNet]
    }
}
