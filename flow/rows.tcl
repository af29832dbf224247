# ==============================================================================
# rows.tcl                              Row cutting around macros
# ==============================================================================

# Rows stop 20 um short of every macro, which is the keep-out. IHP needs no
# tap cells.
cut_rows -halo_width_x 20 -halo_width_y 20
