# ==============================================================================
# place_repair.tcl                      Setup repair on the placed design
# ==============================================================================

# ORFS repairs setup only after the clock tree. Port budgets and the placed
# timing are judged before it, so the placed design is repaired here with
# ideal clocks and legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

source $::env(SLOE_ROOT)/flow/supplies.tcl
