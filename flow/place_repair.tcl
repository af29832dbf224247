# ==============================================================================
# place_repair.tcl                      Setup repair on the placed design
# ==============================================================================

# ORFS repairs setup only after the clock tree. Port budgets and the placed
# timing are judged before it, so the placed design is repaired here with
# ideal clocks and legalized again.
estimate_parasitics -placement
repair_timing_helper -setup

# Chains of rebuffer cells
# The repair strings buffers one after another on a side path and then stops
# on it. Removing every rebuffer that another rebuffer drives took run 009
# from -1.033 ns to -0.222 ns, where a second repair built the chains again.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "place_repair: [llength $chained] chained rebuffer cells removed"
# An empty list would strip every buffer, the clock tree too.
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

source $::env(SLOE_ROOT)/flow/supplies.tcl
