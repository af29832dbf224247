# ==============================================================================
# spares_line_removed.tcl               Two lines of spare clusters deleted
# ==============================================================================

# Bad input for check_spares: without the clusters in strip 1 and along the
# south edge of the filter band, the lower texel row is out of reach.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_0[34]_} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
