# =============================================================================
# extract_wires.tcl : slew of the routed wires at the slow corner
# =============================================================================

# Runs in OpenROAD on a routed DEF. The typical extraction's capacitance is
# scaled to the slow corner, as sign-off scales it, and the pins within 5%
# of the transition bound or over it are written to WIRES_PINS, one a line
# with their slew.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
foreach lib $::env(WIRES_LIBS) {
    read_liberty $lib
}
read_def $::env(WIRES_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(WIRES_SPEF).typ

set file [open $::env(WIRES_SPEF).typ]
set spef [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT 1.12 PF" spef]} {
    error "extract_wires: no capacitance unit of 1 PF in $::env(WIRES_SPEF).typ"
}
set file [open $::env(WIRES_SPEF) w]
puts -nonewline $file $spef
close $file
file delete $::env(WIRES_SPEF).typ

# Pins over the bound
set ::clock_tree_built 1
read_sdc $::env(WIRES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WIRES_SPEF)
set bound [expr {[get_property [get_clocks clk] period] / 10.0}]
set_max_transition [expr {0.95 * $bound}] [current_design]

sta::redirect_file_begin $::env(WIRES_PINS).rpt
report_check_types -max_slew -violators -digits 4
sta::redirect_file_end

set pins {}
set file [open $::env(WIRES_PINS).rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        dict set pins $pin $slew
    }
}
close $file
set file [open $::env(WIRES_PINS) w]
dict for {pin slew} $pins {
    puts $file "$pin $slew"
}
close $file
puts "extract_wires: [dict size $pins] pins within 5% of the transition bound or over it"
