# =============================================================================
# mackay_emu.sdc : layout constraints, functional with scan left free
# =============================================================================

source [file join [file dirname [info script]] .. constraints $::env(BLOCK) func.sdc]

# -----------------------------------------------------------------------------
# Scan controls
# -----------------------------------------------------------------------------

# Layout times scan_en as data, so that the shift paths get hold repair and
# scan_en gets a buffer tree. scan_mode keeps its functional value: it is
# static in every mode, and left free it would time a clk input through the
# bypass of the fabric-side reset synchronizer into the AHB read data.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$compute -max [expr {$clk_period / 2.0}] [get_ports scan_en]
set_input_delay {*}$compute -min 0.0 [get_ports scan_en]

# Shift mode gives scan_en 30 ns. Here one compute period bounds its tree, in
# place of the few ns that the clk to hclk edges would leave at the fabric's
# clock gates.
set_max_delay $clk_period -from [get_ports scan_en]
