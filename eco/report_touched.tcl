# =============================================================================
# report_touched.tcl : worst paths through the nets of the ECO
# =============================================================================

# One corner a session, on sign-off's extraction of the layout. Nets missing
# from the database (those that the ECO creates, read before it) are listed
# without figures.

foreach lib $::env(TOUCHED_LIBS) {
    read_liberty $lib
}
read_db $::env(TOUCHED_DB)
set ::clock_tree_built 1
read_sdc $::env(TOUCHED_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOUCHED_SPEF)

proc worst {net kind} {
    set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return [list "-" "-"]
    }
    set path [lindex $paths 0]
    return [list [format "%.3f" [get_property $path slack]] \
                [get_full_name [get_property $path endpoint]]]
}

set names {}
set file [open $::env(TOUCHED_NETS)]
while {[gets $file line] >= 0} {
    if {[regexp {^net\s} $line] || ![string length [string trim $line]]} {
        continue
    }
    regexp {^(\S+)} $line match name
    lappend names $name
}
close $file

set out [open $::env(TOUCHED_REPORT) w]
puts $out [format "%-42s %8s %8s  %s" net setup_ns hold_ns "setup endpoint"]
foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts $out [format "%-42s %8s %8s  %s" $name "-" "-" "(not in this layout)"]
        continue
    }
    lassign [worst $net max] setup endpoint
    lassign [worst $net min] hold
    puts $out [format "%-42s %8s %8s  %s" $name $setup $hold $endpoint]
}

# Clock pins on the changed clock nets
puts $out ""
puts $out [format "%-42s %-16s %8s %10s" net pin slew_ns arrival_ns]
foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        puts $out [format "%-42s %-16s %8.3f %10.3f" $name [get_full_name $pin] \
            [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
}
close $out
