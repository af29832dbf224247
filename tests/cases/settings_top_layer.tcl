# ==============================================================================
# settings_top_layer.tcl                Flow settings routing on TopMetal1
# ==============================================================================

# Bad input for check_floorplan: signals would reach TopMetal1, above the
# Metal5 limit.
set env(MIN_ROUTING_LAYER) "Metal2"
set env(MAX_ROUTING_LAYER) "TopMetal1"
