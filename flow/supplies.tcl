# ==============================================================================
# supplies.tcl                          Supply pins of cells added late
# ==============================================================================

# Buffers from repair and the scan pin buffers arrive after the power grid.
# The spare cells are dont_touch and were wired when they were made.
suppress_message ODB 383
global_connect
unsuppress_message ODB 383
