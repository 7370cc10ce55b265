# =============================================================================
# report_tree.tcl : timing of a layout stage at one corner
# =============================================================================

# One corner is loaded per session, as sign-off reads it. Placed stages are
# timed on estimated wires, routed ones on extracted wires.
set platform $::env(PLATFORM_DIR)
set corner   $::env(REPORT_CORNER)
set reports  $::env(REPORT_DIR)
file mkdir $reports

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set ::wire_corner $corner
source [file join [file dirname [info script]] .. flow wire_rc.tcl]

# Extraction gives the typical corner's capacitance, which the SPEF unit
# scales to this corner's
if {$::env(REPORT_PARASITICS) eq "extraction"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/extracted.spef
    set file [open $reports/extracted.spef]
    set spef [read $file]
    close $file
    set scale [dict get $wire_scales $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" spef]} {
        error "report_tree: no capacitance unit of 1 PF in $reports/extracted.spef"
    }
    set file [open $reports/extracted.spef w]
    puts -nonewline $file $spef
    close $file
    read_spef $reports/extracted.spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

proc ends_failing {kind} {
    with_output_to_variable ends {
        report_checks -path_delay $kind -slack_max 0 -group_path_count 100000 -format end
    }
    return [regexp -all {VIOLATED} $ends]
}

set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}

set summary [open $reports/summary.txt w]
puts $summary [format "corner            %s" $corner]
puts $summary [format "setup_wns_ns      %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns      %.3f" [total_negative_slack -max]]
puts $summary [format "setup_fails       %d" [ends_failing max]]
puts $summary [format "hold_wns_ns       %.3f" [worst_slack -min]]
puts $summary [format "hold_tns_ns       %.3f" [total_negative_slack -min]]
puts $summary [format "hold_fails        %d" [ends_failing min]]
puts $summary [format "hold_cells        %d" $hold_cells]

# -----------------------------------------------------------------------------
# SRAM clock lead and hold at the SRAM inputs
# -----------------------------------------------------------------------------

# The lead is the mean clock arrival at the registers that drive an SRAM's
# inputs less the arrival at its clock pin.
proc input_register_clocks {sram} {
    set found {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![regexp {/A_(ADDR|DIN|BM|MEN|WEN|REN)} [get_full_name $pin]]} {
            continue
        }
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[get_property $start is_register_clock]} {
                dict set found [get_full_name $start] $start
            }
        }
    }
    return [dict values $found]
}

set sram_inputs {}
puts $summary ""
puts $summary [format "%-40s %10s %10s %8s %10s" sram registers_ns clock_ns lead_ns hold_ns]
foreach sram [get_cells -filter "ref_name == $::env(SRAM)"] {
    set registers [input_register_clocks $sram]
    set total 0.0
    foreach pin $registers {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean  [expr {[llength $registers] ? $total / [llength $registers] : 0.0}]
    set clock [get_property [get_pins -of_objects $sram -filter "name == A_CLK"] arrival_max_rise]
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    lappend sram_inputs {*}$inputs
    set worst 1e9
    foreach pin $inputs {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    puts $summary [format "%-40s %10.3f %10.3f %8.3f %10.3f" \
        [get_full_name $sram] $mean $clock [expr {$mean - $clock}] $worst]
}
close $summary

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay min -to $sram_inputs -group_path_count 10 -format end > $reports/sram_hold_ends.txt
report_checks -path_delay min -to $sram_inputs -group_path_count 2 -fields {slew cap} > $reports/sram_hold_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_ends.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} > $reports/hold_paths.txt
report_clock_skew > $reports/clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

puts [read [open $reports/summary.txt]]
