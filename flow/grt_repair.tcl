# ==============================================================================
# grt_repair.tcl                        Repair on global-route parasitics
# ==============================================================================

# Runs after global routing, as its POST hook. In the first routed run the
# slew and capacitance misses and the worst setup paths sat on long nets that
# placement had sized for shorter wires, and nothing after the tree repaired
# them. Here they are repaired on the global routes, ahead of detailed routing,
# and only the nets that the repair changed are routed again.

set_propagated_clock [all_clocks]

proc report_grt_repair {title} {
    puts "grt_repair: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    puts "grt_repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

estimate_parasitics -global_routing
report_grt_repair "global routes, before repair"

# Slew and capacitance first, then setup, then hold. The tree's repair has
# met hold at 0.05 ns on placement parasitics. Each repair is legalized and
# its nets routed again before the next, as in the stock stage, since the
# estimator refuses an incremental route that spans a repair (EST-0104).
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_design.rpt
estimate_parasitics -global_routing
report_grt_repair "global routes, after slew and capacitance repair"

repair_timing -setup -setup_margin 0.0 -repair_tns $::env(SLOE_GRT_TNS_PERCENT) \
    -skip_gate_cloning -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(SLOE_GRT_HOLD_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_timing.rpt

source $::env(SLOE_ROOT)/flow/supplies.tcl
estimate_parasitics -global_routing
report_grt_repair "global routes, after repair"
