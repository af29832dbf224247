# ==============================================================================
# cts_route.tcl                         Routed timing of the clk tree's sinks
# ==============================================================================

# The balance and the trim of the tree time its sinks on global routes, with
# the routing stage's layers and capacities, because the register tree's upper
# nets cross the macro rows through their channels and the placement estimate
# misses those detours by up to 0.3 ns. A global route of the whole design
# takes under a minute here, and the routing stage routes again from scratch.
# Each of the two scripts sources this file before its first route.

# The tree stage does not get the routing layers from the flow, so they are
# taken from the database, where the floorplan set them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {name level} [list MIN_ROUTING_LAYER [$block getMinRoutingLayer] MAX_ROUTING_LAYER [$block getMaxRoutingLayer]] {
    if {![info exists ::env($name)]} {
        set ::env($name) [[$tech findRoutingLayer $level] getName]
    }
}
source $::env(SLOE_ROOT)/flow/route_prepare.tcl

# Global route and parasitics from it
proc sloe_clock_estimate {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# Latest arrival of clk at a pin, in ns
proc sloe_clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest -1
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[$path arrival] > $latest} {
            set latest [$path arrival]
        }
    }
    $paths finish
    return [expr {$latest * 1e9}]
}
