# ============================================================================
#  pdn.tcl   power grid, edge buses and supply taps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
#  Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps of 10 um every 100 um cover 10% of the width for each
# net. They run to the die edge, where the supply taps sit on their ends.
# The Metal5 ring gives the buses along the north and south edges, and its
# TopMetal1 sides are two more straps. The ring keeps 12 um off the core,
# clear of the 10 um SRAM halos, because pdngen cuts ring segments that
# enter a halo and the buses would no longer join the straps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {19 10} -spacings {2 2} \
  -core_offsets {12 12}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10 -pitch 100 -offset 25 \
  -extend_to_boundary
# A stack the full width of a strap at every rail took nearly every Metal2
# and Metal4 track under the strap, and each global-route overflow of the
# crossbar lay in such a column. Eight cuts a level leave two thirds of the
# strap's width to signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
#  SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes, the VDD!
# ones only in the 38.8 um next to the pin edge. Metal5 straps at a 30 um
# pitch put a strap of each net into that band in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX} \
  -grid_over_boundary -halo {10 10 10 10} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4 -pitch 30 -offset 2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
