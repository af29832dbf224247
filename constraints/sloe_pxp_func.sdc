# ==============================================================================
# sloe_pxp_func.sdc                     Functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk  -period 7.407 [get_ports clk]
create_clock -name mclk -period 10.0  [get_ports mclk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks mclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk mclk}]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds scan enable and test mode low. The implementation flow
# reads this file with SLOE_FLOW set and leaves both free, so that shift paths
# get their hold repair in the same run.
set flow_read [info exists ::env(SLOE_FLOW)]
if {!$flow_read} {
    # Scan enable low: every flip-flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode low: the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
}

# ==============================================================================
# Variation, drivers and loads
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ==============================================================================
# clk: rasterizer link
# ==============================================================================

set core_arrival [at_mean_arrival clk]

set rast_inputs [get_ports {rast_valid rast_kind[*] rast_data[*]}]
set_input_delay  {*}$core_arrival -max 3.0 $rast_inputs
set_input_delay  {*}$core_arrival -min 0.0 $rast_inputs
set_output_delay {*}$core_arrival -max 3.0 [get_ports rast_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports rast_ready]

# ==============================================================================
# clk: blender link
# ==============================================================================

set_input_delay  {*}$core_arrival -max 3.3 [get_ports pix_ready]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports pix_ready]

set pix_outputs [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_arrival -max 3.3 $pix_outputs
set_output_delay {*}$core_arrival -min 0.0 $pix_outputs

# ==============================================================================
# mclk: fill request and fill return
# ==============================================================================

set memory_arrival [at_mean_arrival mclk]

set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*] fill_rsp_last}]
set_input_delay  {*}$memory_arrival -max 5.0 $fill_inputs
set_input_delay  {*}$memory_arrival -min 0.0 $fill_inputs

set fill_outputs [get_ports {fill_req_valid fill_req_addr[*] fill_rsp_ready}]
set_output_delay {*}$memory_arrival -max 5.0 $fill_outputs
set_output_delay {*}$memory_arrival -min 0.0 $fill_outputs

# ==============================================================================
# Scan ports
# ==============================================================================

# Scan ports have no functional budget, yet each chain's scan input reaches
# its first flip-flop. The path is bounded to one core period, so that no port
# is left unconstrained.
set_max_delay 7.407 -from [get_ports {scan_in[*]}]
# Each scan output follows the last flip-flop of its chain and is bounded the
# same way.
set_max_delay 7.407 -to [get_ports {scan_out[*]}]

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_n asserts asynchronously and is released through its reset synchronizer,
# so only its wire delay is bounded, to one core clock period.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
# The release is retimed by the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# mrst_n feeds the synchronizers of both fill channel halves and is bounded
# like rst_n.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports mrst_n]
# The release is retimed by the synchronizers, so no hold check applies.
set_false_path -hold -from [get_ports mrst_n]

# ==============================================================================
# Crossings between clk and mclk
# ==============================================================================

# Each bound is one core clock period, the shorter of the two, taken from
# the launching register without clock latency. The receiving side resamples,
# so no hold check applies.

# scan_replace in the flow rebuilds every flip-flop, so exceptions that name
# registers would lose them there. The flow bounds every path between the two
# clocks instead, which is what the list of crossings adds up to.
if {$flow_read} {
    # Every crossing into mclk, in the flow
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mclk]
    # Every crossing into clk, in the flow
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks clk]
    # Crossings into mclk are resampled
    set_false_path -hold -from [get_clocks clk] -to [get_clocks mclk]
    # Crossings into clk are resampled
    set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk]
} else {
    set channel u_texture.u_fill_channel

    # Gray write pointer into clk. One bit changes a beat, so a bound of one
    # core period keeps the synchronized count within one beat.
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks mclk] -to [get_cells $channel.u_clk_half.g_write_sync*.u_sync.first*]
    # Write pointer, resampled in clk
    set_false_path -hold -from [get_clocks mclk] -to [get_cells $channel.u_clk_half.g_write_sync*.u_sync.first*]

    # Gray read pointer into mclk, bounded like the write pointer
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_cells $channel.u_mclk_half.g_read_sync*.u_sync.first*]
    # Read pointer, resampled in mclk
    set_false_path -hold -from [get_clocks clk] -to [get_cells $channel.u_mclk_half.g_read_sync*.u_sync.first*]

    # FIFO words are read only after the synchronized write pointer shows them
    # written, so they have settled for two core cycles.
    set_max_delay 7.407 -ignore_clock_latency -from [get_cells $channel.u_mclk_half.words*] -to [get_clocks clk]
    # FIFO words are held while they are read
    set_false_path -hold -from [get_cells $channel.u_mclk_half.words*] -to [get_clocks clk]

    # Request toggle into mclk
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk] -to [get_cells $channel.u_mclk_half.u_toggle_sync.first*]
    # Request toggle, resampled in mclk
    set_false_path -hold -from [get_clocks clk] -to [get_cells $channel.u_mclk_half.u_toggle_sync.first*]

    # The request address is loaded with the toggle and held until the
    # acknowledge returns. mclk takes it only after the synchronized toggle.
    set_max_delay 7.407 -ignore_clock_latency -from [get_cells $channel.u_clk_half.req_addr_held*] -to [get_cells $channel.u_mclk_half.fill_req_addr*]
    # Request address, held while it is taken
    set_false_path -hold -from [get_cells $channel.u_clk_half.req_addr_held*] -to [get_cells $channel.u_mclk_half.fill_req_addr*]

    # Acknowledge toggle into clk
    set_max_delay 7.407 -ignore_clock_latency -from [get_clocks mclk] -to [get_cells $channel.u_clk_half.u_ack_sync.first*]
    # Acknowledge toggle, resampled in clk
    set_false_path -hold -from [get_clocks mclk] -to [get_cells $channel.u_clk_half.u_ack_sync.first*]
}
