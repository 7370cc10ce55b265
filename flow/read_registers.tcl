# =============================================================================
# read_registers.tcl : read-data registers at their SRAM pins
# =============================================================================

# The SRAM read takes most of a cycle at the slow corner. Each read-data
# register is fixed in the rows next to its A_DOUT pin and its input net is
# kept free of buffers, so that no wire or repair cell adds to the read.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]
set rows_used  4

# -----------------------------------------------------------------------------
# Occupied stretches of each row
# -----------------------------------------------------------------------------

set ::occupied {}
foreach row [$block getRows] {
    dict set ::occupied [$row getName] {}
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
            && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
            dict lappend ::occupied [$row getName] [list [$box xMin] [$box xMax]]
        }
    }
}

# Free site-aligned x in a row nearest to a wanted x, or "" if none
proc free_x {row wanted width} {
    set box    [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set step   $::site_width
    set best   ""
    set stretches [lsort -integer -index 0 [dict get $::occupied [$row getName]]]
    set gaps {}
    set start [$box xMin]
    foreach stretch $stretches {
        lassign $stretch low high
        if {$low > $start} {
            lappend gaps [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    lappend gaps [list $start [$box xMax]]
    foreach gap $gaps {
        lassign $gap low high
        set low  [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
        set high [expr {$high - $width}]
        if {$high < $low} {
            continue
        }
        set x [expr {$origin + (($wanted - $origin) / $step) * $step}]
        set x [expr {min(max($x, $low), $origin + (($high - $origin) / $step) * $step)}]
        if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
            set best $x
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Registers by SRAM
# -----------------------------------------------------------------------------

set placed 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set sram_box [$sram getBBox]
    set pins_south [expr {[$sram getOrient] eq "R0"}]

    # Rows beside the pin edge, nearest first
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$sram_box xMin] || [$row_box xMin] >= [$sram_box xMax]} {
            continue
        }
        if {$pins_south && [$row_box yMax] <= [$sram_box yMin]} {
            lappend candidates [list $row [expr {[$sram_box yMin] - [$row_box yMax]}]]
        } elseif {!$pins_south && [$row_box yMin] >= [$sram_box yMax]} {
            lappend candidates [list $row [expr {[$row_box yMin] - [$sram_box yMax]}]]
        }
    }
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 [expr {$rows_used * 4}]]

    # Registers in order of their pins
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match *read_data* [[$load getInst] getName]]} {
            error "read_registers: [$sram getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one read-data register"
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lappend registers [list [$load getInst] $pin_x $pin_y $net]
    }
    if {[llength $registers] != 64} {
        error "read_registers: [$sram getName] has [llength $registers] read-data registers"
    }

    foreach entry [lsort -integer -index 1 $registers] {
        lassign $entry inst pin_x pin_y net
        set width [[$inst getMaster] getWidth]
        set wanted [expr {$pin_x - $width / 2}]
        set best ""
        foreach candidate [lrange $candidates 0 [expr {$rows_used - 1}]] {
            lassign $candidate row distance
            set x [free_x $row $wanted $width]
            if {$x eq ""} {
                continue
            }
            set cost [expr {abs($x - $wanted) + $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq ""} {
            error "read_registers: no room for [$inst getName] beside [$sram getName]"
        }
        lassign $best cost row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus LOCKED
        dict lappend ::occupied [$row getName] [list $x [expr {$x + $width}]]
        $net setDoNotTouch 1
        incr placed
    }
}

puts "read_registers: $placed read-data registers fixed beside their SRAM pins"
