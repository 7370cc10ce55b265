# =============================================================================
# write_sdc.tcl : constraints of one mode on the routed block
# =============================================================================

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEWS_FILE)
