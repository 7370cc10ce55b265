# =============================================================================
# clock_prepare.tcl : clock gates placed beside their registers
# =============================================================================

set block [ord::get_db_block]

source [file join [file dirname [info script]] wire_rc.tcl]

# -----------------------------------------------------------------------------
# Clock gates beside their registers
# -----------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock_prepare: $moved clock gates moved to the median of their registers"

detailed_placement
