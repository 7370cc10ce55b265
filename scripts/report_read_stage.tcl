# =============================================================================
# report_read_stage.tcl : slacks of the SRAM read and edge-9 transport
# =============================================================================

# One corner a session, on a given extraction. Each read-data register gets
# the setup slack of the read into it and the worst setup slack of the paths
# that it launches. The hold slack of each SRAM's input pins is added.

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_db $::env(READ_DB)
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)

set out [open $::env(READ_REPORT) w]
puts $out "corner $::env(READ_CORNER), parasitics $::env(READ_SPEF)"
puts $out ""

# -----------------------------------------------------------------------------
# Read-data registers
# -----------------------------------------------------------------------------

set registers [get_cells -regexp {u_strip[01]\.g_beam\[\d\]\.read_data\[\d+\].*}]
if {[llength $registers] != 512} {
    error "report_read_stage: [llength $registers] read-data registers, 512 expected"
}

set rows {}
foreach register $registers {
    set name [get_full_name $register]
    set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
    set clock [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
    set read [get_property $data slack_max]
    set path [find_timing_paths -from $clock -path_delay max -group_path_count 1]
    if {![llength $path] || $read eq "" || abs($read) > 1e6} {
        error "report_read_stage: no timed path into or out of $name"
    }
    set onward [get_property [lindex $path 0] slack]
    set hold [get_property $data slack_min]
    lappend rows [list $name $read $onward $hold]
}

puts $out [format "%-44s %9s %9s %9s" register read_ns onward_ns hold_ns]
foreach row [lsort -real -index 1 $rows] {
    puts $out [format "%-44s %9.3f %9.3f %9.3f" {*}$row]
}

proc worst {rows index} {
    return [lindex [lsort -real -index $index $rows] 0]
}
set read_worst   [worst $rows 1]
set onward_worst [worst $rows 2]
set hold_worst   [worst $rows 3]

# -----------------------------------------------------------------------------
# SRAM input pins
# -----------------------------------------------------------------------------

set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
if {[llength $srams] != 8} {
    error "report_read_stage: [llength $srams] SRAMs, 8 expected"
}
puts $out ""
puts $out [format "%-44s %9s %9s" sram setup_ns hold_ns]
set sram_hold {}
foreach sram $srams {
    set setup_min 1e9
    set hold_min  1e9
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup ne "" && abs($setup) < 1e6} {
            set setup_min [expr {min($setup_min, $setup)}]
        }
        if {$hold ne "" && abs($hold) < 1e6} {
            set hold_min [expr {min($hold_min, $hold)}]
        }
    }
    if {$setup_min == 1e9 || $hold_min == 1e9} {
        error "report_read_stage: no timed input pin on [get_full_name $sram]"
    }
    puts $out [format "%-44s %9.3f %9.3f" [get_full_name $sram] $setup_min $hold_min]
    lappend sram_hold $hold_min
}

puts $out ""
puts $out [format "read worst %.3f ns (%s)" [lindex $read_worst 1] [lindex $read_worst 0]]
puts $out [format "onward worst %.3f ns (%s)" [lindex $onward_worst 2] [lindex $onward_worst 0]]
puts $out [format "read-data hold worst %.3f ns (%s)" [lindex $hold_worst 3] [lindex $hold_worst 0]]
puts $out [format "SRAM input hold worst %.3f ns" [lindex [lsort -real $sram_hold] 0]]
close $out
