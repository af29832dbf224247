# ==============================================================================
# cts.tcl                               Constraints on the built tree, repair
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before repair. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1

read_sdc $::env(SLOE_SDC)

# The tree's cells are legalized before the leaves are timed, since
# legalization moves crowded leaf buffers.
detailed_placement
source $::env(SLOE_ROOT)/flow/cts_balance.tcl
source $::env(SLOE_ROOT)/flow/cts_trim.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(SLOE_ROOT)/flow/supplies.tcl
