# ==============================================================================
# bands.tcl                             Floorplan bands and macro slots
# ==============================================================================

namespace eval sloe {
    variable strip_height    80.0
    variable north_gap       40.0
    variable halo            20.0
    variable lane_channel    40.0
    variable lane_edge_share 0.1
    variable texel_master    RM_IHPSG13_1P_256x32_c2_bm_bist
    variable file_master     RM_IHPSG13_2P_256x32_c2_bm_bist

    # South band, filter band and combiner band share the height left over
    # by the macro rows and strips in the proportions of the reference core.
    variable band_shares     {360 150 201}
}

proc sloe::microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sloe::dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sloe::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "bands: master $name is not loaded"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc sloe::snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ==============================================================================
# Band table
# ==============================================================================

# Returns a dict of band name to {y0 y1} in microns from the die origin,
# south to north.
proc sloe::bands {} {
    variable strip_height
    variable north_gap
    variable texel_master
    variable file_master
    variable band_shares

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set y1 [microns [$core yMax]]
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

    set texel_height [lindex [master_size $texel_master] 1]
    set file_height  [lindex [master_size $file_master] 1]

    set fixed [expr {3 * $file_height + 2 * $texel_height + 2 * $strip_height + $north_gap}]
    set flexible [expr {($y1 - $y0) - $fixed}]
    lassign $band_shares south_share filter_share combiner_share
    set total_share [expr {$south_share + $filter_share + $combiner_share}]
    set south_height    [expr {$flexible * $south_share / $total_share}]
    set filter_height   [expr {$flexible * $filter_share / $total_share}]

    # Macro rows start on a row boundary.
    set coord_y  [expr {$y0 + [snap $south_height $row_height]}]
    set lower_y  [expr {$coord_y + [snap [expr {$file_height + $strip_height}] $row_height]}]
    set upper_y  [expr {$lower_y + [snap [expr {$texel_height + $filter_height}] $row_height]}]
    set color_b_y [expr {$upper_y + [snap [expr {$texel_height + $strip_height}] $row_height]}]
    set color_a_y [expr {$y0 + [snap [expr {($y1 - $y0) - $north_gap - $file_height}] $row_height]}]

    if {$color_a_y - ($color_b_y + $file_height) < 2 * $strip_height} {
        error "bands: the core is too short for the combiner band"
    }

    return [dict create \
        south        [list $y0 $coord_y] \
        coordinate   [list $coord_y [expr {$coord_y + $file_height}]] \
        strip_1      [list [expr {$coord_y + $file_height}] $lower_y] \
        lower_texel  [list $lower_y [expr {$lower_y + $texel_height}]] \
        filter       [list [expr {$lower_y + $texel_height}] $upper_y] \
        upper_texel  [list $upper_y [expr {$upper_y + $texel_height}]] \
        strip_2      [list [expr {$upper_y + $texel_height}] $color_b_y] \
        color_b      [list $color_b_y [expr {$color_b_y + $file_height}]] \
        combiner     [list [expr {$color_b_y + $file_height}] $color_a_y] \
        color_a      [list $color_a_y [expr {$color_a_y + $file_height}]] \
        north        [list [expr {$color_a_y + $file_height}] $y1]]
}

# ==============================================================================
# Macro slots
# ==============================================================================

# Returns a list of {pattern x y orientation}: the wrapper name that a macro's
# instance path contains, and the lower-left corner of its slot in microns.
proc sloe::macro_slots {} {
    variable lane_channel
    variable lane_edge_share
    variable texel_master
    variable file_master

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set x0 [microns [$core xMin]]
    set x1 [microns [$core xMax]]
    set width [expr {$x1 - $x0}]
    set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set bands [bands]

    set texel_width [lindex [master_size $texel_master] 0]
    set file_width  [lindex [master_size $file_master] 0]
    set slots {}

    # Lanes, lane 0 west and lane 1 east. A tenth of the width that the lanes
    # leave goes to each edge, the rest to the centre channel.
    set lane_width [expr {2 * $texel_width + $lane_channel}]
    set lane_edge [snap [expr {$lane_edge_share * ($width - 2 * $lane_width)}] $site_width]
    set lane_left [list [expr {$x0 + $lane_edge}] \
        [expr {$x0 + [snap [expr {$width - $lane_edge - $lane_width}] $site_width]}]]

    # Coordinate row, each macro under the outer bank of its lane. The centre
    # channel then opens onto the south band over its whole width, because a
    # centred row left it a 60 um mouth and global routing overflowed there.
    set y [lindex [dict get $bands coordinate] 0]
    lappend slots [list u_coord_l0 [lindex $lane_left 0] $y R0]
    lappend slots [list u_coord_l1 [expr {[lindex $lane_left 1] + $lane_width - $file_width}] $y R0]

    # Texel rows
    foreach {band orientation banks} {lower_texel MX {2 3} upper_texel R0 {0 1}} {
        set y [lindex [dict get $bands $band] 0]
        foreach lane {0 1} {
            foreach bank $banks position {0 1} {
                set x [expr {[lindex $lane_left $lane] + $position * ($texel_width + $lane_channel)}]
                lappend slots [list u_texel_bank_l${lane}_b$bank $x $y $orientation]
            }
        }
    }

    # Color rows, copy B facing north and copy A facing south. The two
    # channels and both ends share the free width equally, so that the
    # transport from strip 2 crosses row B in four equal channels.
    set file_gap [snap [expr {($width - 3 * $file_width) / 4}] $site_width]
    foreach {band orientation copy} {color_b MX b color_a R0 a} {
        set y [lindex [dict get $bands $band] 0]
        foreach index {0 1 2} {
            set x [expr {$x0 + $file_gap + $index * ($file_width + $file_gap)}]
            lappend slots [list u_color_$copy$index $x $y $orientation]
        }
    }
    return $slots
}

# The macro instance whose path contains the wrapper name, found by query
proc sloe::find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp "(^|\[./\])${wrapper}\[./\]u_ram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "bands: [llength $found] macros match $wrapper"
    }
    return [lindex $found 0]
}
