# ==============================================================================
# macros.tcl                            Macro rows by data flow
# ==============================================================================

source $::env(SLOE_ROOT)/flow/bands.tcl

# Every macro keeps R0 or MX, so its Metal2 pins face the logic band that
# reads it: coordinate row and upper texel row face south, lower texel row and
# color row B face north, color row A faces south.
foreach slot [sloe::macro_slots] {
    lassign $slot wrapper x y orientation
    set inst [sloe::find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-28s %9.2f %9.2f %s" [$inst getName] $x $y $orientation]
}

set placed [llength [sloe::macro_slots]]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr total
    }
}
if {$placed != $total} {
    error "macros: $placed slots for $total macros"
}
