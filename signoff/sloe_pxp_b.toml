# ============================================================================
# sloe_pxp_b.toml - sign-off configuration of the B stepping
# ============================================================================

include = "signoff/sloe_pxp.limits.toml"
design  = "design_b.json"
patience = 3

# The B variant, made by the metal ECOs on the routed database of variant a
# (-D variant=NAME, -D a=NAME)
[vars]
variant = "b"
a       = "base"

# The synthesized netlist is that of the patched RTL (make synth-b)
[files]
synth = "build/flow/results/ihp-sg13g2/sloe_pxp/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/sloe_pxp/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sloe_pxp/$variant/6_final_filled.gds"

# ----------------------------------------------------------------------------
# Frozen A database
# ----------------------------------------------------------------------------

# Everything but metal and via layers stays as routed in A: ports, pins and
# their order, outline, every cell in its place, the base layers and the
# clock tree. Connections and logic change by design, so netlist and logic
# are not kept. The reroute uses the signal layers Metal1 to Metal5 and
# their vias, and the grid's layers above them are kept as well.
[frozen]
start  = "build/flow/results/ihp-sg13g2/sloe_pxp/$a/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the B stepping is a metal-only change on A's routed database (specification, section 13)"

# The streamed layout carries density fill (flow/metal_fill.py)
[decks]
density = true

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sloe_pxp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sloe_pxp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's behavioural cores behind own models, which check every port in
# core reset. The testbench gives them rst_n through the package sram_check.
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_check.sv", "tb/sram_1p_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_check.sv", "tb/sram_2p_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Colour copy reads through reconfiguration and core resets, beside the
# testbench of the design description (sloe-pxp design review, P1 and P2)
[[extra_bench]]
top       = "colour_reset_tb"
files     = ["tb/sloe_pxp_ref.sv", "tb/sloe_pxp_stimulus.sv", "tb/fill_memory.sv",
             "tests/extra/colour_programs.sv", "tests/extra/colour_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=copies +seed=1 +stepping=b", "+test=reset +seed=1 +stepping=b", "+test=reset +seed=2 +stepping=b"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at the floorplan and the chains are stitched after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The fill channel's crossings, specification section 6. Synthesis merges the
# top bit of each pointer with that of its Gray copy, so the count's bit
# stands for the Gray bit.
[[crossing]]
scheme = "synchroniser"
from   = ["u_texture.u_fill_channel.u_clk_half.read_gray", "u_texture.u_fill_channel.u_clk_half.req_toggle",
          "u_texture.u_fill_channel.u_mclk_half.ack_toggle", "u_texture.u_fill_channel.u_mclk_half.write_gray",
          "u_texture.u_fill_channel.u_mclk_half.write_count[3]", "u_texture.u_fill_channel.u_clk_half.read_count[3]"]
reason = "request and acknowledge toggles and the FIFO's Gray pointers, each through sync_bit"

[[crossing]]
scheme = "reset"
from   = ["mrst_n"]
to     = ["u_mem_reset.stages", "u_mem_reset_clk.stages"]
reason = "the memory reset pin, asserted asynchronously and released through reset_sync in each clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stages"]
reason = "the core reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_texture.u_fill_channel.u_clk_half.req_addr_held"]
to     = ["u_texture.u_fill_channel.u_mclk_half.fill_req_addr"]
reason = "the line address is held from the request toggle until the acknowledge returns, and mclk takes it after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_texture.u_fill_channel.u_mclk_half.words"]
to     = ["u_texture.u_fill_channel.u_clk_half.dropping", "u_texture.u_fill_channel.u_clk_half.line_pending",
          "u_texture.u_fill_engine.holding", "u_texture.u_fill_engine.write_data"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["pix_data[76]", "pix_data[77]"]
reason = "header bits 13:12 of the blender link are zero (sloe-pxp interface, section 4)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Release 1.2 recovers at least 10 % of release 1.1's 148.4 mW on the same
# workload, corner and mode (specification, section 15)
[[goal]]
figure = "power_mw"
max    = 133
