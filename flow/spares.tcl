# ==============================================================================
# spares.tcl                            Spare cell clusters for metal ECOs
# ==============================================================================

source $::env(SLOE_ROOT)/flow/bands.tcl

namespace eval sloe {
    # Each cluster is two rows of about 30 um, a scan flip-flop in each.
    variable spare_rows {
        {flop_a sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi tielo sg13g2_tielo
         nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1}
        {flop_b sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
         a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1}
    }
}

# The flip-flops stay free for the resizer, which may give one the next
# drive strength when its scan output runs far. The slot beside it is kept
# for the widest strength, since the next cell is fixed.
proc sloe::reserved_width {master} {
    set width [$master getWidth]
    if {![string match sg13g2_sdf* [$master getName]]} {
        return $width
    }
    set family [regsub {_[0-9]+$} [$master getName] ""]
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${family}_\[0-9\]+\$" [$other getName]]} {
                set width [expr {max($width, [$other getWidth])}]
            }
        }
    }
    return $width
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [sloe::microns [$core xMin]]
set core_x1 [sloe::microns [$core xMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [sloe::microns [$site getWidth]]
set row_height [sloe::microns [$site getHeight]]
set halo $sloe::halo
set bands [sloe::bands]

# ==============================================================================
# Cluster lines
# ==============================================================================

# Lines run along the edges of the placeable bands, clear of the keep-outs.
# The south band is deep enough to need a third line through its middle.
proc sloe::line_y {bands band edge row_height} {
    variable halo
    lassign [dict get $bands $band] y0 y1
    set clearance [expr {$band eq "south" ? 10.0 : $halo + 2.0}]
    switch $edge {
        low    { return [expr {$y0 + $clearance}] }
        middle { return [expr {($y0 + $y1) / 2}] }
        high   { return [expr {$y1 - $halo - 2.0 - 2 * $row_height}] }
    }
}

set lines {}
foreach {band edges} {south {low middle high} strip_1 middle filter {low high}
                      strip_2 middle combiner {low high} north middle} {
    foreach edge $edges {
        lappend lines [sloe::line_y $bands $band $edge $row_height]
    }
}

# ==============================================================================
# Legal slots
# ==============================================================================

# The row that holds a cell of this width at (x, y), or NULL
proc sloe::row_at {x y width} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]
            && [dbu $x] >= [$box xMin] && [dbu [expr {$x + $width}]] <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

proc sloe::cluster_width {} {
    variable spare_rows
    set widest 0.0
    foreach cells $spare_rows {
        set width 0.0
        foreach {suffix master} $cells {
            set width [expr {$width + [microns [reserved_width [[ord::get_db] findMaster $master]]]}]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

# Lower-left corner of the nearest slot where both rows of a cluster fit,
# searching outwards from the wanted point a row at a time
proc sloe::cluster_slot {x y} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set width [cluster_width]
    set core [$block getCoreArea]
    set core_y0 [microns [$core yMin]]
    set x [expr {[snap [expr {$x - $width / 2}] $site_width]}]
    set base [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        foreach shift {0 -10 10 -20 20 -30 30} {
            set slot_x [expr {$x + $shift * $site_width}]
            set slot_y [expr {$base + $step * $row_height}]
            if {[row_at $slot_x [expr {$slot_y + 0.1}] $width] ne "NULL"
                && [row_at $slot_x [expr {$slot_y + $row_height + 0.1}] $width] ne "NULL"} {
                return [list $slot_x $slot_y]
            }
        }
    }
    return {}
}

# ==============================================================================
# Clusters
# ==============================================================================

proc sloe::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

# Supplies are wired here, because global_connect skips dont_touch cells.
proc sloe::supply_net {name type} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
    return $net
}
set supplies [dict create VDD [sloe::supply_net VDD POWER] VSS [sloe::supply_net VSS GROUND]]

set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set pitch $::env(SLOE_SPARE_PITCH)
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set db [ord::get_db]
set count 0
set missed 0
set area 0.0

set line_index 0
foreach line_y $lines {
    for {set column 0} {$column < $columns} {incr column} {
        set want_x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
        set slot [sloe::cluster_slot $want_x $line_y]
        if {$slot eq {}} {
            puts [format "spares: no slot near %.1f %.1f" $want_x $line_y]
            incr missed
            continue
        }
        lassign $slot slot_x slot_y
        set prefix [format "spare_%02d_%02d" $line_index $column]
        set low  [odb::dbNet_create $block ${prefix}_lo]
        set high [odb::dbNet_create $block ${prefix}_hi]

        set row_y $slot_y
        foreach cells $sloe::spare_rows {
            set row [sloe::row_at $slot_x [expr {$row_y + 0.1}] 1.0]
            set x $slot_x
            foreach {suffix master_name} $cells {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
                $inst setOrient [$row getOrient]
                $inst setLocation [sloe::dbu $x] [sloe::dbu $row_y]
                $inst setPlacementStatus FIRM
                set x [expr {$x + [sloe::microns [sloe::reserved_width $master]]}]
                set area [expr {$area + [sloe::microns [$master getWidth]] * [sloe::microns [$master getHeight]]}]

                dict for {pin net} $supplies {
                    sloe::connect $inst $pin $net
                }
                switch -glob $master_name {
                    sg13g2_tiehi { sloe::connect $inst L_HI $high }
                    sg13g2_tielo { sloe::connect $inst L_LO $low }
                    sg13g2_sdf* {
                        sloe::connect $inst CLK $clock_net
                        sloe::connect $inst SCE $enable_net
                        sloe::connect $inst D $low
                        sloe::connect $inst RESET_B $high
                    }
                    default {
                        foreach mterm [$master getMTerms] {
                            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                                sloe::connect $inst [$mterm getName] $low
                            }
                        }
                    }
                }
                # The flip-flop stays free for the clock tree builder, which
                # stops at a dont_touch sink.
                if {![string match sg13g2_sdf* $master_name]} {
                    $inst setDoNotTouch 1
                }
            }
            set row_y [expr {$row_y + $row_height}]
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        incr count
    }
    incr line_index
}

puts [format "spares: %d clusters on %d lines at a pitch of %.1f um, %.0f um2" \
    $count [llength $lines] [expr {($core_x1 - $core_x0) / $columns}] $area]
if {$missed > 0} {
    error "spares: $missed clusters found no slot"
}
