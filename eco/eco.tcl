# =============================================================================
# eco.tcl : release 1.1, the transition bound closed on the routed database
# =============================================================================

# The ECO works on a copy of the routed database of release 1.0 with the
# sign-off parasitics of that layout. The Makefile passes the files and
# settings as ECO_* variables.

set platform $::env(PLATFORM_DIR)
set reports  $::env(ECO_REPORT_DIR)
file mkdir $reports

# -----------------------------------------------------------------------------
# Database, corners and parasitics
# -----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)

# One extraction serves both corners, as in sign-off
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing summary
# -----------------------------------------------------------------------------

proc slew_violations {} {
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    return [regexp -all {VIOLATED} $text]
}

proc summary {stage} {
    set out [open $::reports/$stage.txt w]
    foreach corner {slow fast} {
        puts $out [format "%-6s %-5s setup_wns_ns %8.3f hold_wns_ns %8.3f" $stage $corner \
            [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    puts $out [format "%-6s slew_violations %d" $stage [slew_violations]]
    close $out
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.txt
    report_checks -path_delay max -corner slow -fields {slew cap fanout} > $::reports/${stage}_setup.txt
    report_checks -path_delay min -corner fast -fields {slew cap} > $::reports/${stage}_hold.txt
    puts [read [open $::reports/$stage.txt]]
}

summary before

# -----------------------------------------------------------------------------
# What the start database holds
# -----------------------------------------------------------------------------

proc is_fill {inst} {
    return [expr {[lsearch -exact $::env(ECO_FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# Each cell's master, place and orientation, and each signal net's pins
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set start_cells [cell_states]
set start_nets  [net_pins]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Fill gives way to the new cells and is placed again at the end
remove_fillers

# Start cells are locked, so the repair neither moves nor resizes them and
# cures each net with buffers that it sizes and places in free sites. A start
# cell made larger would have to move wherever no free site lies beside it.
set kept_status {}
foreach inst [$block getInsts] {
    dict set kept_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# The new nets are timed on estimated wires, so the repair keeps a tenth of
# each limit in hand for the extraction after routing.
repair_design -slew_margin 10 -cap_margin 10

# Only the new cells are legalized
detailed_placement
dict for {name status} $kept_status {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

proc moved_start_cells {} {
    set moved {}
    dict for {name state} $::start_cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} {
            lappend moved $name
        }
    }
    return $moved
}

set resized {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}

# -----------------------------------------------------------------------------
# Nets routed again
# -----------------------------------------------------------------------------

set end_nets [net_pins]

# A net is routed again when its pins changed or a cell on it was resized,
# since a new master brings new pin shapes.
set touched {}
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name pins} $end_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
    -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

set removed {}
dict for {name state} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
set out [open $reports/changes.txt w]
puts $out [format "cells_added    %d" [llength $added]]
puts $out [format "cells_resized  %d" [llength $resized]]
puts $out [format "cells_removed  %d" [llength $removed]]
puts $out [format "cells_moved    %d" [llength [moved_start_cells]]]
puts $out [format "nets_rerouted  %d" $rerouted]
close $out
set out [open $reports/changed_cells.txt w]
foreach name $added   { puts $out "added   $name [[[$block findInst $name] getMaster] getName]" }
foreach name $resized { puts $out "resized $name [lindex [dict get $start_cells $name] 0] [[[$block findInst $name] getMaster] getName]" }
foreach name [moved_start_cells] { puts $out "moved   $name" }
foreach name $removed { puts $out "removed $name" }
close $out
puts [read [open $reports/changes.txt]]

write_db $::env(ECO_OUT_DB)
write_sdc $::env(ECO_OUT_SDC)

# -----------------------------------------------------------------------------
# Timing after routing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $reports/after.spef
read_spef -corner slow $reports/after.spef
read_spef -corner fast $reports/after.spef
summary after
file delete $reports/after.spef
