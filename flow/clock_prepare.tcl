# =============================================================================
# clock_prepare.tcl : clock gates placed, SRAM clock lead set
# =============================================================================

set block [ord::get_db_block]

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

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# Each SRAM clock pin is to be clocked 0.8 ns (slow corner) ahead of the
# registers, which are also its pin registers. That clears most of the hold
# that its inputs need and adds the same margin to the read path. The tree
# builder takes this latency as skew to build, then drops it from the
# constraints.
set lead 0.8

set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_clock_latency -$lead [get_pins "[$inst getName]/A_CLK"]
        incr srams
    }
}
if {$srams != 8} {
    error "clock_prepare: $srams SRAMs found, 8 expected"
}
