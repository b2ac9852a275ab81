# ============================================================================
#  route_layers.tcl   global routing capacity and wire values
# ============================================================================

# Pin access takes a share of Metal2 and Metal3, so the global router
# plans with 70% of their tracks. With 35% of Metal2 the bank crossbar's
# select logic ran short of vertical tracks. The placer never sees these
# values.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Repairs after global routing see each corner's wires
source [file join [file dirname [info script]] corner_rc.tcl]

# Crossbar cells keep their free sites
source [file join [file dirname [info script]] padding.tcl]
