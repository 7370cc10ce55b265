# =============================================================================
# extract_hold.tcl : hold of the routed wires at the fast corner
# =============================================================================

# Runs in OpenROAD on a routed DEF. The typical extraction's capacitance is
# scaled to the fast corner, as sign-off scales it, and the endpoints whose
# hold slack is under the margin are written to HOLD_PINS, one a line with
# their slack.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_def $::env(HOLD_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HOLD_SPEF).typ

set file [open $::env(HOLD_SPEF).typ]
set spef [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT 0.88 PF" spef]} {
    error "extract_hold: no capacitance unit of 1 PF in $::env(HOLD_SPEF).typ"
}
set file [open $::env(HOLD_SPEF) w]
puts -nonewline $file $spef
close $file
file delete $::env(HOLD_SPEF).typ

# Endpoints under the margin
# The margin is added to the hold uncertainty of both clocks, so that the
# violators are the endpoints under it.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
foreach clock [all_clocks] {
    set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_MARGIN)}] $clock
}

set pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 \
                  -endpoint_path_count 1] {
    dict set pins [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set file [open $::env(HOLD_PINS) w]
dict for {pin slack} $pins {
    puts $file "$pin $slack"
}
close $file
puts "extract_hold: [dict size $pins] endpoints under the hold margin"
