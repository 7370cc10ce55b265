# =============================================================================
# global_route.tcl : routing capacity by layer for global routing
# =============================================================================

# Placement reads the flat adjustment of routing_layers.tcl. Global routing
# leaves more room on the lower layers, where pin access crowds the tracks,
# which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Estimates on the global routes take sign-off's wire values by corner
source [file join [file dirname [info script]] wire_rc.tcl]
