# =============================================================================
# share_ties.tcl : tie cells shared by nearby loads
# =============================================================================

# The floorplan gives every tied pin a tie cell of its own: the resets of the
# registers without a reset and the BIST inputs of the SRAMs hold over a
# thousand. After global placement the loads of each kind of tie are grouped
# by location, at most eight to a group within the reach below, and each group
# keeps one tie cell at its centre. The spare cells' ties already serve
# several loads and are left alone.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Liberty's fanout limit, and the largest distance from a group's first load
set group_size 8
set reach      [expr {40.0 * $dbu}]

# -----------------------------------------------------------------------------
# Tied loads
# -----------------------------------------------------------------------------

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set removed_total 0
foreach kind {sg13g2_tielo sg13g2_tiehi} {
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $kind || [$inst isDoNotTouch]} {
            continue
        }
        set output [tie_output $inst]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
        if {[llength $sinks] != 1} {
            continue
        }
        set sink [lindex $sinks 0]
        lassign [load_point $sink] x y
        lappend loads [list $x $y $sink $inst]
    }
    set loads [lsort -integer -index 0 $loads]

    # -------------------------------------------------------------------------
    # Groups
    # -------------------------------------------------------------------------

    set count [llength $loads]
    set taken [lrepeat $count 0]
    set groups 0
    set removed 0
    for {set first 0} {$first < $count} {incr first} {
        if {[lindex $taken $first]} {
            continue
        }
        lassign [lindex $loads $first] x0 y0
        set near {}
        for {set other [expr {$first + 1}]} {$other < $count} {incr other} {
            lassign [lindex $loads $other] x y
            if {$x - $x0 > $reach} {
                break
            }
            if {![lindex $taken $other] && abs($y - $y0) <= $reach} {
                lappend near [list [expr {abs($x - $x0) + abs($y - $y0)}] $other]
            }
        }
        set members [list $first]
        foreach item [lsort -real -index 0 $near] {
            if {[llength $members] == $group_size} {
                break
            }
            lappend members [lindex $item 1]
        }
        foreach member $members {
            lset taken $member 1
        }

        # The first load's tie cell stays and moves to the group's centre
        set keeper [lindex $loads $first 3]
        set net [[tie_output $keeper] getNet]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [lindex $loads $member] x y sink inst
            incr sum_x $x
            incr sum_y $y
            if {$inst eq $keeper} {
                continue
            }
            set old_net [$sink getNet]
            $sink disconnect
            $sink connect $net
            [tie_output $inst] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
            incr removed
        }
        set master [$keeper getMaster]
        set centre_x [expr {$sum_x / [llength $members] - [$master getWidth] / 2}]
        set centre_y [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
        $keeper setLocation $centre_x $centre_y
        $keeper setPlacementStatus PLACED
        incr groups
    }
    puts "share_ties: $kind, $count loads in $groups groups, $removed cells removed"
    incr removed_total $removed
}
