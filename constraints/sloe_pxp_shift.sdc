# ==============================================================================
# sloe_pxp_shift.sdc                    Scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name mclk -period 40.0 [get_ports mclk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks mclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk mclk}]

# ==============================================================================
# Mode
# ==============================================================================

# Shift mode: every scan flip-flop takes its scan input, every clock gate is
# open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds for the whole shift.
set_case_analysis 1 [get_ports test_mode]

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
# clk: rasterizer link, blender link, scan chains 0 to 6
# ==============================================================================

# Every port carries 40 % of its clock's period in shift.
set core_arrival [at_mean_arrival clk]

set core_inputs [get_ports {rast_valid rast_kind[*] rast_data[*] pix_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_arrival -max 16.0 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0  $core_inputs

set core_outputs [get_ports {rast_ready pix_valid pix_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 16.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0  $core_outputs

# ==============================================================================
# mclk: fill request, fill return, scan chain 7
# ==============================================================================

set memory_arrival [at_mean_arrival mclk]

set memory_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*] fill_rsp_last scan_in[7]}]
set_input_delay  {*}$memory_arrival -max 16.0 $memory_inputs
set_input_delay  {*}$memory_arrival -min 0.0  $memory_inputs

set memory_outputs [get_ports {fill_req_valid fill_req_addr[*] fill_rsp_ready scan_out[7]}]
set_output_delay {*}$memory_arrival -max 16.0 $memory_outputs
set_output_delay {*}$memory_arrival -min 0.0  $memory_outputs

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# With the synchronizers bypassed, rst_n clears every core register directly.
# It is held inactive through the shift, so only its wire delay is bounded.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
# rst_n does not change during the shift.
set_false_path -hold -from [get_ports rst_n]

# mrst_n clears the memory-side registers the same way.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports mrst_n]
# mrst_n does not change during the shift.
set_false_path -hold -from [get_ports mrst_n]

# ==============================================================================
# Crossings between clk and mclk
# ==============================================================================

# No chain mixes the two clocks, so in shift the crossings carry functional
# data only, which capture does not use. They keep the functional bounds.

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
