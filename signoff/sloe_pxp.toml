# ============================================================================
# sloe_pxp.toml - sign-off configuration of the A stepping
# ============================================================================

include = "signoff/sloe_pxp.limits.toml"
design  = "design.json"
patience = 3

# The flow variant whose databases are judged (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/sloe_pxp/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/sloe_pxp/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sloe_pxp/$variant/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at the floorplan and the chains are stitched after placement"
