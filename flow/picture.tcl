# ==============================================================================
# picture.tcl                           Placement density picture of a database
# ==============================================================================

read_db $::env(SLOE_PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set step [expr {2.0 * $units}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / $step))}]
set rows [expr {int(ceil([$die dy] / $step))}]

proc pixel_range {low high step count} {
    set first [expr {max(0, int(floor($low / $step)))}]
    set last [expr {min($count - 1, int(ceil($high / $step)) - 1)}]
    return [list $first $last]
}

# ==============================================================================
# Rasters
# ==============================================================================

# Cell density in grey, macros in blue, spare cells in red, pins in orange,
# the upper taps of the clk tree in green

array set density {}
array set colour {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    lassign [pixel_range [$box xMin] [$box xMax] $step $columns] x0 x1
    lassign [pixel_range [$box yMin] [$box yMax] $step $rows] y0 y1
    if {[[$inst getMaster] isBlock]} {
        for {set y $y0} {$y <= $y1} {incr y} {
            for {set x $x0} {$x <= $x1} {incr x} {
                set colour($x,$y) {40 60 150}
            }
        }
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        for {set y $y0} {$y <= $y1} {incr y} {
            for {set x $x0} {$x <= $x1} {incr x} {
                set colour($x,$y) {220 30 30}
            }
        }
        continue
    }
    set share [expr {double([$box getDX]) * [$box getDY] / (($x1 - $x0 + 1) * ($y1 - $y0 + 1)) / ($step * $step)}]
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            set density($x,$y) [expr {[info exists density($x,$y)] ? $density($x,$y) + $share : $share}]
        }
    }
}
set tap_sizes {root 7 quadrant 6 region 4 local 2}
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(root|quadrant|region|local)} [$inst getName]]} {
        continue
    }
    set size [dict get $tap_sizes [lindex [split [string range [$inst getName] 7 end] _] 0]]
    lassign [$inst getLocation] x y
    set column [expr {int($x / $step)}]
    set row [expr {int($y / $step)}]
    for {set y [expr {max(0, $row - $size)}]} {$y <= min($rows - 1, $row + $size)} {incr y} {
        for {set x [expr {max(0, $column - $size)}]} {$x <= min($columns - 1, $column + $size)} {incr x} {
            set colour($x,$y) {0 150 60}
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lassign [pixel_range [expr {[$box xMin] - $units}] [expr {[$box xMax] + $units}] $step $columns] x0 x1
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y 0} {$y < 4} {incr y} {
                set colour($x,$y) {240 150 0}
            }
        }
    }
}

# ==============================================================================
# Image
# ==============================================================================

set channel [open $::env(SLOE_PICTURE_PPM) w]
puts $channel "P3\n$columns $rows\n255"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line {}
    for {set x 0} {$x < $columns} {incr x} {
        if {[info exists colour($x,$y)]} {
            lappend line {*}$colour($x,$y)
        } elseif {[info exists density($x,$y)]} {
            set grey [expr {255 - int(200 * min(1.0, $density($x,$y)))}]
            lappend line $grey $grey $grey
        } else {
            lappend line 255 255 255
        }
    }
    puts $channel $line
}
close $channel
