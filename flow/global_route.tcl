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

# Area recovery
# A block that sets RECOVER_POWER gives the setup slack left after repair back
# as smaller cells, on the global routes' parasitics. The stock step also
# reports power, which asks for one scene where both corners are loaded, so
# the step is defined here without the report.
proc recover_power_helper {} {
    if {$::env(RECOVER_POWER) == 0} {
        return
    }
    repair_timing -recover_power $::env(RECOVER_POWER) -verbose
}

# Setup and hold repair
# Hold repair on the global routes pads only the ends below the hold margin.
# Left to itself it also padded ends that met the margin narrowly: 370 hold
# cells for six ends below it in one run of the derivative.
proc repair_timing_helper {args} {
    repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
        -hold_missed_only {*}$args -verbose
}
