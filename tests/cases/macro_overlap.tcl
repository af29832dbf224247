# ==============================================================================
# macro_overlap.tcl                     Coordinate macro moved onto its twin
# ==============================================================================

# Bad input for the flow's macro check: lane 1's coordinate macro is moved
# onto lane 0's, 50 um east of it, wherever the floorplan put them.
set target {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_coord_l0[./]u_ram$} [$inst getName]]} {
        set target [$inst getLocation]
    }
}
if {$target eq ""} {
    error "macro_overlap: no lane 0 coordinate macro"
}
lassign $target x y
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_coord_l1[./]u_ram$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 50000}] $y
        $inst setPlacementStatus FIRM
    }
}
