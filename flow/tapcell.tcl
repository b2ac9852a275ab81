# ============================================================================
#  tapcell.tcl   rows cut round the macros
# ============================================================================

# The kit needs no well taps. Rows stop one halo short of every macro, and
# slivers too narrow for a flop are dropped.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20
