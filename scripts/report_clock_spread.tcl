# =============================================================================
# report_clock_spread.tcl : register clock arrival by gated branch
# =============================================================================

# One corner a session, on sign-off's extraction. Each register clock pin is
# traced up its tree to the clock gate or port that feeds it, and the
# arrivals are summed by branch: at the gate's clock pin, at its output, and
# over its registers.

foreach lib $::env(SPREAD_LIBS) {
    read_liberty $lib
}
read_db $::env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPREAD_SPEF)

set block [ord::get_db_block]

# Cells between a register and its branch's head, and the head itself
proc branch_of {iterm} {
    set levels 0
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list port [$net getName] $levels]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            return [list gate [$inst getName] $levels]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [list cell [$inst getName] $levels]
        }
        incr levels
        set net [$input getNet]
    }
}

set branches {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} [$inst getName]]/CLK"]
    if {![llength $pin]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        continue
    }
    lassign [branch_of $clock] kind head levels
    dict lappend branches $head [list $arrival $levels]
}

set out [open $::env(SPREAD_REPORT) w]
puts $out [format "%-44s %5s %8s %8s %8s %8s %6s" head sinks gate_in gate_out first last levels]
set all {}
dict for {head sinks} $branches {
    set arrivals [lsort -real [lmap sink $sinks {lindex $sink 0}]]
    set levels [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    lappend all {*}$arrivals
    set gate_in  "-"
    set gate_out "-"
    set inst [$block findInst $head]
    set name [string map {\[ \\\[ \] \\\]} $head]
    if {$inst ne "NULL" && [llength [get_pins -quiet $name/GCLK]]} {
        set gate_in  [format "%.3f" [get_property [get_pins $name/CLK] arrival_max_rise]]
        set gate_out [format "%.3f" [get_property [get_pins $name/GCLK] arrival_max_rise]]
    }
    puts $out [format "%-44s %5d %8s %8s %8.3f %8.3f %6s" $head [llength $sinks] $gate_in $gate_out \
        [lindex $arrivals 0] [lindex $arrivals end] "[lindex $levels 0]-[lindex $levels end]"]
}
set all [lsort -real $all]
puts $out ""
puts $out [format "registers %d, arrival %.3f to %.3f ns" [llength $all] [lindex $all 0] [lindex $all end]]
close $out
