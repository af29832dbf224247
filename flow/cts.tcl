# ==============================================================================
# cts.tcl                               Constraints on the built tree, repair
# ==============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again before repair. ORFS has dropped SDC_FILE by this stage.
set ::clock_tree_built 1

# The mclk tree's root buffer sits near its registers, so the port drove
# about 1 mm of wire and the clock-pin slew failed at the root in the first
# routed run. A buffer at the port drives that wire. The clk tree has its
# own port buffer (flow/cts_tree.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set box [[$block findBTerm mclk] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {[$core yMin] / double($dbu) + 2.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net mclk -location [list $x $y] \
    -buffer_name clkbuf_port_mclk -net_name mclk_port
puts "cts: buffer at port mclk, ($x, $y)"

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
