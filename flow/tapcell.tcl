# ============================================================================
# tapcell.tcl    Row cutting around the SRAM keep-outs
# ============================================================================

# The kit has no tap or end cap cells, so only the rows are cut. Rows within
# the keep-out of a macro are removed, so no standard cell can be placed there.
lassign $::env(MACRO_PLACE_HALO) keep_out_x keep_out_y
cut_rows -halo_width_x $keep_out_x -halo_width_y $keep_out_y
