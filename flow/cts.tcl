# ==============================================================================
# cts.tcl                               Constraints on the built tree, repair
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before repair. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(SLOE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(SLOE_ROOT)/flow/supplies.tcl
