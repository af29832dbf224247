# ==============================================================================
# route_prepare.tcl                     Capacity, clock rules and macro diodes
# ==============================================================================

# The placer keeps the derating of fastroute.tcl. The router gets more of the
# lower layers, because nets that cross a macro row crowd into its channels.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# The tree's double-spacing rules are dropped. Global routing charged each
# clock net that met a macro row hundreds of tracks a cell and never converged.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "route_prepare: clock rules cleared on $cleared nets"

# ==============================================================================
# Macro pin diodes
# ==============================================================================

# The SRAM LEFs carry no antenna areas, so check_antennas never sees a long
# wire on a macro input, nor a gate behind a macro output. A diode is placed
# beside each such pin and legalized with the rest.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set units [$block getDbUnitsPerMicron]
set ::macro_diodes 0

proc place_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master "macro_diode_$::macro_diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::macro_diodes
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - 2 * $units}]
            } else {
                set y [expr {[$box yMax] + 2 * $units}]
            }
            place_diode $block $diode_master $net $x $y
        } elseif {$direction eq "OUTPUT"} {
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {$load_inst eq $inst || [[$load_inst getMaster] isBlock] || ![$load isInputSignal]} {
                    continue
                }
                lassign [$load_inst getLocation] x y
                place_diode $block $diode_master $net $x $y
            }
        }
    }
}
puts "route_prepare: $::macro_diodes macro pin diodes"

source $::env(SLOE_ROOT)/flow/supplies.tcl
detailed_placement
check_placement -verbose
