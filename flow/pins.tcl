# ==============================================================================
# pins.tcl                              South edge pin placement
# ==============================================================================

source $::env(SLOE_ROOT)/flow/pin_order.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set names [sloe::pin_order]

foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: port $name is not in the design"
    }
}
if {[llength $names] != [llength [$block getBTerms]]} {
    error "pins: [llength [$block getBTerms]] ports in the design, [llength $names] in the pin order"
}

# Pins sit on whole Metal2 tracks, evenly spread and centred on the edge.
set track 0.48
set die_width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
set pitch [expr {floor(($die_width - 80.0) / ([llength $names] - 1) / $track) * $track}]
set first [expr {round(($die_width - $pitch * ([llength $names] - 1)) / 2 / $track) * $track}]

set position 0
foreach name $names {
    set x [expr {$first + $position * $pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
    incr position
}
puts "pins: [llength $names] pins on the south edge at a pitch of $pitch um from x = $first um"
