# ==============================================================================
# macro_overlap.tcl                     Coordinate macro moved onto its twin
# ==============================================================================

# Bad input for the flow's macro check: lane 1's coordinate macro is moved
# 100 um west, onto lane 0's.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_coord_l1[./]u_ram$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 100000}] $y
        $inst setPlacementStatus FIRM
    }
}
