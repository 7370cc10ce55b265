# =============================================================================
# route_repair.tcl : laypnr repair of the routed layout, after detailed routing
# =============================================================================

# Repair at global routing sizes and buffers for setup after its own slew
# repair, and sign-off's extraction of the routed block read a few nets over
# the transition bound (up to 0.956 ns against 0.8 in signoff_9). The routed layout is saved
# first, then repaired on extracted wires and routed again where it changed.
# Extraction gives the typical corner's wire capacitance, which sign-off
# scales by 1.12 at the slow corner, so slew repair aims 20% under the bound.
write_db $::env(RESULTS_DIR)/5_2_1_droute.odb

repair_routed_timing -rounds 2 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args {-slew_margin 20 -cap_margin 10}
