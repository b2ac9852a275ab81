# ============================================================================
#  padding.tcl   free sites beside pin-dense cells
# ============================================================================

# The bank crossbar is built of four-input AND-OR-invert cells, which made
# up nearly half the cells under the last global-route overflow, against a
# tenth elsewhere in the core. A free site on each side lowers their pin
# density. Each placement step sets it again, because it is not saved with
# the design.
set_placement_padding -masters {sg13g2_a22oi_1} -left 1 -right 1
