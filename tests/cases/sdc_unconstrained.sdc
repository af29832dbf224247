# ==============================================================================
# sdc_unconstrained.sdc                 Clocks without port budgets
# ==============================================================================

# Bad input for the flow's constraint check: with no output delays every
# output port is an unconstrained endpoint.
create_clock -name clk  -period 7.407 [get_ports clk]
create_clock -name mclk -period 10.0  [get_ports mclk]
