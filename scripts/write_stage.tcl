# =============================================================================
# write_stage.tcl : netlist and DEF of a saved layout stage
# =============================================================================

read_db $::env(STAGE_DB)

# Fill, taps and other cells without function stay out of the netlist
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(STAGE_NETLIST)
write_def $::env(STAGE_DEF)
