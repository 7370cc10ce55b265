# =============================================================================
# report_reset.tcl : recovery and removal of the reset trees, one corner
# =============================================================================

# One mode and one corner a session, on the routed DEF. The flow's extraction
# gives the typical corner's capacitance, which is scaled as sign-off scales
# it.
set platform $::env(PLATFORM_DIR)
set corner   $::env(RESET_CORNER)
set reports  $::env(RESET_REPORT)
file mkdir $reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
foreach lib $::env(RESET_LIBS) {
    read_liberty $lib
}
read_def $::env(RESET_DEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

# An extraction of this corner alone (RESET_SPEF_CORNER=1) is read as it is
if {[info exists ::env(RESET_SPEF_CORNER)] && $::env(RESET_SPEF_CORNER)} {
    read_spef $::env(RESET_SPEF)
} else {
    set wire_scales {slow 1.12 fast 0.88}
    set file [open $::env(RESET_SPEF)]
    set spef [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT [dict get $wire_scales $corner] PF" spef]} {
        error "report_reset: no capacitance unit of 1 PF in $::env(RESET_SPEF)"
    }
    set file [open $reports/scaled.spef w]
    puts -nonewline $file $spef
    close $file
    read_spef $reports/scaled.spef
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clear pins by source
# -----------------------------------------------------------------------------

# A clear pin belongs to the first cell above it that is not a buffer or an
# inverter: the scan mux of the compute reset, a port, or a tie cell.
proc reset_source {iterm} {
    set net [$iterm getNet]
    set levels 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $levels]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [list [$inst getName] $levels]
        }
        incr levels
        set net [[$inst findITerm A] getNet]
    }
}

# The scan mux of the compute reset, found forward from the second stage of
# its synchronizer through any buffers
set pending [list [[[$block findInst {u_reset_sync.second_stage$_DFF_PN0_}] findITerm Q] getNet]]
set mux_name ""
while {[llength $pending] && $mux_name eq ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[string match sg13g2_mux2_* $master]} {
            set mux_name [$inst getName]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
if {$mux_name eq ""} {
    error "report_reset: no scan mux after u_reset_sync.second_stage"
}

set trees [dict create compute {} fabric {} rst_n {} tied {}]
set depths [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [reset_source $iterm] source levels
    if {$source eq $mux_name} {
        set tree compute
    } elseif {$source eq "ahb_hresetn"} {
        set tree fabric
    } elseif {$source eq "rst_n"} {
        set tree rst_n
    } elseif {[string match *tie* [[[$block findInst $source] getMaster] getName]]} {
        set tree tied
    } else {
        error "report_reset: clear pin of [$inst getName] comes from $source"
    }
    dict lappend trees $tree [get_pins -of_objects [get_cells [string map {[ \\[ ] \\] $ \\$} [$inst getName]]] -filter "name == RESET_B"]
    dict lappend depths $tree $levels
}

# -----------------------------------------------------------------------------
# Checks by tree
# -----------------------------------------------------------------------------

# Buffers and inverters of a path below the scan mux, or below its start where
# the mux is not on it
proc path_repeaters {path_end mux} {
    set count 0
    set seen {}
    foreach pin [lreverse [[$path_end path] pins]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [lsearch -exact $seen [get_full_name $cell]] >= 0} {
            continue
        }
        lappend seen [get_full_name $cell]
        if {[get_full_name $cell] eq $mux} {
            set count 0
        } elseif {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]
                  && ![get_property $pin is_clock]} {
            incr count
        }
    }
    return $count
}

set summary [open $reports/summary.txt w]
puts $summary [format "%-8s %-6s %5s %6s %9s %9s %8s %8s %4s  %s" \
    tree corner pins levels recovery removal arr_min arr_max reps worst_end]
foreach tree {compute fabric rst_n} {
    set pins [dict get $trees $tree]
    set levels [dict get $depths $tree]
    set recovery ""
    set removal ""
    set repeaters ""
    set worst_end ""
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set worst [lindex $paths 0]
        set recovery [sta::format_time [$worst slack] 3]
        set repeaters [path_repeaters $worst $mux_name]
        set worst_end [get_full_name [[$worst vertex] pin]]
        report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 > $reports/${tree}_recovery.txt
    }
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set removal [sta::format_time [[lindex $paths 0] slack] 3]
        report_checks -path_delay min -to $pins -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 > $reports/${tree}_removal.txt
    }

    # Arrival of the late reset edge at the clear pins, from the clock or port
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > -1e10 && $arrival < 1e10} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    puts $summary [format "%-8s %-6s %5d %6s %9s %9s %8s %8s %4s  %s" $tree $corner [llength $pins] \
        "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" $recovery $removal \
        [expr {[llength $arrivals] ? [format %.3f [lindex $arrivals 0]] : ""}] \
        [expr {[llength $arrivals] ? [format %.3f [lindex $arrivals end]] : ""}] $repeaters $worst_end]
}
puts $summary [format "%-8s %-6s %5d" tied $corner [llength [dict get $trees tied]]]
puts $summary [format "%-8s %-6s %5d" clears $corner [llength [all_registers -async_pins]]]
close $summary

# The asynchronous group as the timer forms it
report_checks -path_delay max -path_group asynchronous -group_path_count 5 -format end > $reports/async_max.txt
report_checks -path_delay min -path_group asynchronous -group_path_count 5 -format end > $reports/async_min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

puts [read [open $reports/summary.txt]]
