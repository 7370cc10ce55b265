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

# Output ports are driven by buffers
# Timed placement rebuilds logic up to the ports, and left ahb_hresp driven by
# an or2, which breaks sign-off's rule of a buffer between port and logic. An
# output without a buffer gets one back, and every output buffer is held
# through the repairs that follow.
set block [ord::get_db_block]
set added 0
set held  0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
        continue
    }
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set name [string map {[ \\[ ] \\]} [$port getName]]
        insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell sg13g2_buf_4 \
            -buffer_name port_buffer -net_name port_net
        incr added
        set driver [[$port getNet] getFirstOutput]
    }
    [$driver getInst] setDoNotTouch 1
    incr held
}
puts "clock_finish: $added output buffers added, $held output buffers held"

# Setup and hold at both corners
repair_timing_helper
detailed_placement
