# ==============================================================================
# timing_report.tcl                     Worst setup paths grouped by unit
# ==============================================================================

set channel [open $::env(SLOE_VARS)]
set settings [read $channel]
close $channel
regexp -line {^set env\(SLOW_LIB_FILES\) "(.*)"$} $settings -> libraries
foreach lib [subst -nocommands -nobackslashes $libraries] {
    read_liberty $lib
}
read_db $::env(SLOE_DB)

# The functional SDC as sign-off reads it, with the test pins held
unset -nocomplain ::env(SLOE_FLOW)
read_sdc $::env(SLOE_ROOT)/constraints/sloe_pxp_func.sdc
source $::env(SLOE_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement

set report [open $::env(SLOE_REPORT) w]

proc out {text} {
    upvar #0 report report
    puts $report $text
    puts $text
}

# The unit of a pin: its instance path without the register or cell name,
# at most two levels deep
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {![string match */* $name]} {
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set parts [split [regsub -all {\\} $inst {}] .]
    set parts [lrange $parts 0 end-1]
    if {[llength $parts] == 0} {
        return top
    }
    return [join [lrange $parts 0 1] .]
}

# ==============================================================================
# Summary
# ==============================================================================

out "Database: $::env(SLOE_DB)"
out "Corner:   slow, functional SDC, ideal clocks, placement parasitics"
out ""
foreach clock {clk mclk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    out [format "%-5s worst setup slack %8s ns" $clock $worst]
}
set paths [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 1]
if {[llength $paths]} {
    out [format "Recovery worst slack %.3f ns" [get_property [lindex $paths 0] slack]]
}
out [format "TNS   %.3f ns" [total_negative_slack -max]]
out [format "Hold  worst %.3f ns" [worst_slack -min]]
out ""

# ==============================================================================
# Groups
# ==============================================================================

# Endpoints within 5 % of the core period count as critical.
set margin 0.37
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin]
set groups [dict create]
foreach path $paths {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 $slack $path]
    }
    lassign [dict get $groups $key] count total worst worst_path
    if {$slack < $worst} {
        set worst $slack
        set worst_path $path
    }
    dict set groups $key [list [incr count] [expr {$total + $slack}] $worst $worst_path]
}

set rows {}
dict for {key value} $groups {
    lappend rows [list $key {*}$value]
}
set rows [lsort -real -index 3 $rows]

out "[llength $paths] endpoints below $margin ns of slack in [llength $rows] groups, worst first"
out ""
out [format "%-64s %8s %10s %9s" "Launching unit -> capturing unit" endpoints "Sum (ns)" "Worst (ns)"]
foreach row $rows {
    lassign $row key count total worst path
    out [format "%-64s %8d %10.2f %9.3f" $key $count $total $worst]
}

# The worst path of the ten worst groups, pin by pin
foreach row [lrange $rows 0 9] {
    lassign $row key count total worst path
    out ""
    out "=== $key, slack [format %.3f $worst] ns"
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell ""
        if {![catch {get_cells -of_objects $pin} inst] && [llength $inst]} {
            set cell [get_property $inst ref_name]
        }
        out [format "  %8.3f  %-16s %s" [get_property $point arrival] $cell [get_full_name $pin]]
    }
}
close $report
