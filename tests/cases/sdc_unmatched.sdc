# ==============================================================================
# sdc_unmatched.sdc                     Functional SDC with a stale name
# ==============================================================================

source constraints/sloe_pxp_func.sdc

# Bad input for the flow's constraint check: the acknowledge synchronizer
# under a name that the netlist does not have.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks mclk] -to [get_cells u_texture.u_fill_channel.u_clk_half.u_ack_synchronizer.first*]
