# =============================================================================
# write_views.tcl : hand-off views of the routed block at one corner
# =============================================================================

# A session loads one corner only, so that the timing model takes that
# corner's delays alone. The constraints have no set_driving_cell lines,
# because the model would count the driver into every arc.
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEWS_CORNER)
set views    $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The extraction reaches the timer through its SPEF. One set of rules
# serves both corners, so only the slow session keeps the file.
set spef $views/${top}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# -----------------------------------------------------------------------------
# Views without a corner, from the slow session
# -----------------------------------------------------------------------------

if {$corner eq "slow"} {
    file rename -force $spef $views/$top.spef
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
} else {
    file delete $spef
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The model counts from the clock ports, so the source latency stays out
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
