# =============================================================================
# synth.tcl : gatesyn synthesis of mackay_emu
# =============================================================================

# Inputs come from tools.mk through the environment. With SYNTH_UNITS set, the
# unit modules are kept and only the cell counts per unit are written.

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_DIR)
set units     [expr {[info exists ::env(SYNTH_UNITS)] ? $::env(SYNTH_UNITS) : {}}]

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The standard cells come first, because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Registers stay as written, so that the sign-off RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength $units]} {
    set_keep_hierarchy $units
}

set defines {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)

# With the units kept, names gain a / at each kept level, so the crossing
# queries find nothing (SDC-002). The counts hardly depend on them.
# The block's constraints source the shared ones in the folder above them
set sdc_shared [file dirname [file dirname [file normalize $::env(SYNTH_SDC)]]]
read_sdc -read_dir /opt/signoff -read_dir $sdc_shared $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

if {![llength $units]} {
    synthesize -stages $out_dir/stages
    write_netlist $out_dir/$top.v
    report_cell_usage > $out_dir/cell_usage.txt
    report_estimate > $out_dir/estimate.txt
    report_checks -path_count 20 > $out_dir/paths.txt
    report_results
    exit
}

synthesize

# -----------------------------------------------------------------------------
# Cell counts per unit
# -----------------------------------------------------------------------------

# A cell belongs to the instance that leads its name; cells of the top's own
# logic are counted together.
set counts {}
set units_seen {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] && ![string match RM_* $master]} {
        continue
    }
    set unit [lindex [split [get_full_name $cell] /.] 0]
    if {![string match u_* $unit]} {
        set unit (top)
    }
    set kind other
    if {[string match RM_* $master]} {
        set kind macros
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        set kind flops
    } elseif {[string match sg13g2_slgcp* $master]} {
        set kind gates
    }
    dict incr counts [list $unit cells]
    dict incr counts [list $unit $kind]
    dict set units_seen $unit 1
}

set report [open $out_dir/unit_counts.txt w]
puts $report [format "%-20s %8s %8s %12s %8s" instance cells flops clock_gates macros]
set total {cells 0 flops 0 gates 0 macros 0}
foreach unit [lsort [dict keys $units_seen]] {
    set row {}
    foreach field {cells flops gates macros} {
        set key [list $unit $field]
        set value [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        lappend row $value
        dict incr total $field $value
    }
    puts $report [format "%-20s %8d %8d %12d %8d" $unit {*}$row]
}
puts $report [format "%-20s %8d %8d %12d %8d" total {*}[dict values $total]]
close $report
