# =============================================================================
# spares.tcl : spare cell groups over the standard-cell area
# =============================================================================

# A later change of function is wired in metal only, from spare cells that
# stand in groups on a regular grid. Each group holds the cells of a small
# fix and tie cells for their inputs. Outputs stay open.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set group_cells {
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1
}
set tie_master  sg13g2_tielo
set tie_fanout  8

# Grid pitch and the gap that keeps a group clear of the core edge
set pitch_x 360.0
set pitch_y 230.0
set edge    15.0

# -----------------------------------------------------------------------------
# Rows that can take a group
# -----------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_group_width 0
foreach name [concat $group_cells [lrepeat 3 $tie_master]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    incr ::spare_group_width [$master getWidth]
}

# The row segment under a point that has room for a whole group
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]
            && $x >= [$box xMin] && $x + $::spare_group_width <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set columns [expr {int(([$core dx] / $dbu - 2 * $edge) / $pitch_x)}]
set lines   [expr {int(([$core dy] / $dbu - 2 * $edge) / $pitch_y)}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x * $dbu) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y * $dbu) / 2}]

set groups 0
set cells  0
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x_first + $column * $pitch_x * $dbu)}]
        set y [expr {round($y_first + $line * $pitch_y * $dbu)}]
        set row [row_at $x $y]
        if {$row eq ""} {
            incr skipped
            continue
        }

        # Cells abut along the row from a site boundary
        lassign [$row getOrigin] row_x row_y
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        set orient [$row getOrient]
        set prefix "spare_${line}_${column}"

        set ties {}
        for {set tie 0} {$tie < 3} {incr tie} {
            set inst [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie$tie"]
            set net  [odb::dbNet_create $block "${prefix}_low$tie"]
            [$inst findITerm L_LO] connect $net
            lappend ties [list $inst $net 0]
        }

        set members {}
        foreach name $group_cells {
            lappend members [odb::dbInst_create $block [$db findMaster $name] "${prefix}_[llength $members]"]
        }

        # Inputs tied low, a tie cell for every eight of them
        set tie 0
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                lassign [lindex $ties $tie] tie_inst net loads
                if {$loads == $tie_fanout} {
                    incr tie
                    lassign [lindex $ties $tie] tie_inst net loads
                }
                $iterm connect $net
                lset ties $tie 2 [expr {$loads + 1}]
            }
        }

        # Repair and sizing leave them as they are. The flop stays free, because
        # the tree builder stops on a register that it may not touch.
        foreach entry $ties {
            [lindex $entry 1] setDoNotTouch 1
        }
        foreach inst [concat [lmap entry $ties {lindex $entry 0}] $members] {
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus LOCKED
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            incr x [[$inst getMaster] getWidth]
        }
        incr groups
        incr cells [llength $members]
    }
}
# Supplies of the new cells, by the grid's connection rules
global_connect

# Farthest point of the rows from a group, sampled every 10 um
set anchors {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie0 [$inst getName]]} {
        lappend anchors [$inst getLocation]
    }
}
set step [expr {round(10.0 * $dbu)}]
set farthest 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest inf
        foreach anchor $anchors {
            lassign $anchor ax ay
            set nearest [expr {min($nearest, hypot($x - $ax, [$box yMin] - $ay))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
}
puts [format "spares: %d groups of %d cells (%d spare cells), %d grid points over the SRAMs,\
      no row site farther than %.0f um from a group" \
      $groups [llength $group_cells] $cells $skipped [expr {$farthest / $dbu}]]
