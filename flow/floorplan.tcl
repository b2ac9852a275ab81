# ============================================================================
#  floorplan.tcl   pins and scan flops after the floorplan
# ============================================================================

set here [file dirname [info script]]
source [file join $here pins.tcl]
source [file join $here scan_swap.tcl]
