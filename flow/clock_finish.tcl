# =============================================================================
# clock_finish.tcl : constraints on the built tree, repair
# =============================================================================

# Port budgets count from the mean arrival at the registers, which the
# constraints measure once the tree stands. The flow unsets SDC_FILE before
# this hook, so the layout constraints come under a name of their own.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
detailed_placement
