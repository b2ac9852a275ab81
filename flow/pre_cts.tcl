# ============================================================================
#  pre_cts.tcl   clock gates and spare cells before the tree
# ============================================================================

# The gates take their places first, so that the spares, which are then
# fixed, never stand where a gate is wanted.
set here [file dirname [info script]]
source [file join $here clock_gates.tcl]
source [file join $here spares.tcl]
