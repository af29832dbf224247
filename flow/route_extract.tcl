# ==============================================================================
# route_extract.tcl                     Routed parasitics for the repair
# ==============================================================================

read_db $::env(SLOE_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLOE_EXTRACT_SPEF)
