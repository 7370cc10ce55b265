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

# Leaves and gate roots of the tree
# A block may have the leaves of the tree, and the buffers behind its clock
# gates, resized to the smallest of a list of cells that keeps their loads
# within a slew aim at the slow corner. The tree builder sizes these up to
# even out a tight skew bound, and a leaf of sg13g2_buf_8 spends about twice
# the internal energy of a buf_4 on each clock edge. Resizing after the build
# keeps the trunk, and so the latency and the hold that it costs.
proc sink_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

if {[info exists ::env(CLOCK_LEAF_CELLS)] && $::env(CLOCK_LEAF_CELLS) ne ""} {
    set aim $::env(CLOCK_LEAF_SLEW)
    set resized [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} $master - drive]} {
            continue
        }
        set sinks_only 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK A_CLK}} {
                set sinks_only 0
                break
            }
        }
        set gated 0
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {!$sinks_only && !$gated} {
            continue
        }
        foreach cell $::env(CLOCK_LEAF_CELLS) {
            regexp {_(\d+)$} $cell - size
            if {$size >= $drive} {
                break
            }
            replace_cell [get_cells [$inst getName]] $cell
            if {[sink_slew $inst] <= $aim} {
                dict incr resized $cell
                break
            }
            replace_cell [get_cells [$inst getName]] $master
        }
    }
    puts "clock_finish: clock tree leaves and gate roots resized within [expr {1000 * $aim}] ps: $resized"
}

# Trunk of the tree
# A block may also have the buffers that drive only other tree buffers resized
# in the same way, once the leaves are smaller. The root, driven by the clock
# port, keeps its size.
if {[info exists ::env(CLOCK_TRUNK_CELLS)] && $::env(CLOCK_TRUNK_CELLS) ne ""} {
    set aim $::env(CLOCK_LEAF_SLEW)
    set resized [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} $master - drive]} {
            continue
        }
        set trunk 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
                set trunk 0
                break
            }
        }
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
                set trunk 0
            }
        }
        if {!$trunk} {
            continue
        }
        foreach cell $::env(CLOCK_TRUNK_CELLS) {
            regexp {_(\d+)$} $cell - size
            if {$size >= $drive} {
                break
            }
            replace_cell [get_cells [$inst getName]] $cell
            if {[sink_slew $inst] <= $aim} {
                dict incr resized $cell
                break
            }
            replace_cell [get_cells [$inst getName]] $master
        }
    }
    puts "clock_finish: clock tree trunk resized within [expr {1000 * $aim}] ps: $resized"
}

# Setup and hold at both corners
repair_timing_helper
detailed_placement
