# ==============================================================================
# resize.tcl                            Gain buffering ahead of stock repair
# ==============================================================================

# With the kit's fanout limit of 8, the stock repair strings sg13g2_buf_1 into
# chains: the fill FIFO's read select passed six in a row and the core reset
# nine. Gain buffering builds balanced trees sized to their loads first. It
# needs the design without placement parasitics, so it runs before the stock
# repair estimates them.
repair_design -pre_placement -match_cell_footprint -verbose
