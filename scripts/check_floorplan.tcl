# =============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan plan
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM)
set failures {}

proc fail {text} {
    lappend ::failures $text
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![dict exists $settings $name]} {
        fail "setting $name is missing"
    } elseif {[dict get $settings $name] ne $expected} {
        fail "setting $name is [dict get $settings $name], not $expected"
    }
}

set halo_x 0.0
set halo_y 0.0
if {![dict exists $settings MACRO_PLACE_HALO]} {
    fail "setting MACRO_PLACE_HALO is missing"
} else {
    lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
    if {$halo_x < 20.0 || $halo_y < 20.0} {
        fail "SRAM halo of $halo_x x $halo_y um is under 20 um"
    }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# The outline is sized so that the routed block comes out at 52%. Before the
# clock tree and repair the placed cells stand up to 2 points under that.
set target    52.0
set tolerance 2.0

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.2f%% is not within %.1f points of %.1f%%" $utilization $tolerance $target]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "outline: core %.2f x %.2f um, aspect %.3f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
set planned_aspect $::env(CHECK_ASPECT)
if {abs($aspect - $planned_aspect) > 0.02} {
    fail [format "core aspect %.3f is not the planned %.3f" $aspect $planned_aspect]
}

# -----------------------------------------------------------------------------
# SRAM strips
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs found, 8 expected"
}

set center_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set west_end   [$core xMin]
set east_end   [$core xMax]
set north_low  [$core yMax]
set south_high [$core yMin]

foreach inst $srams {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![regexp {u_strip([01])\W.*g_beam\W*([0-3])\W} $name -> strip beam]} {
        fail "SRAM $name belongs to no strip and beam"
        continue
    }

    # Bank 0 west of the centre, bank 1 east of it
    set west [expr {[$box xMax] < $center_x}]
    if {$west != ($strip == 0)} {
        fail "SRAM $name of strip $strip is on the wrong side"
    }

    # Beams 0 and 1 flush north in R0, beams 2 and 3 flush south in MX
    set orient [$inst getOrient]
    if {$beam < 2} {
        if {$orient ne "R0"} {
            fail "SRAM $name is $orient, not R0"
        }
        if {[$box yMax] != [$core yMax]} {
            fail "SRAM $name is not flush with the north core edge"
        }
        set north_low [expr {min($north_low, [$box yMin])}]
    } else {
        if {$orient ne "MX"} {
            fail "SRAM $name is $orient, not MX"
        }
        if {[$box yMin] != [$core yMin]} {
            fail "SRAM $name is not flush with the south core edge"
        }
        set south_high [expr {max($south_high, [$box yMax])}]
    }
    if {$west} {
        set west_end [expr {max($west_end, [$box xMax])}]
    } else {
        set east_end [expr {min($east_end, [$box xMin])}]
    }
}

puts [format "strips: centre %.1f um wide, channel %.1f um tall" \
    [expr {($east_end - $west_end) / $dbu}] [expr {($north_low - $south_high) / $dbu}]]

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

# No row and no standard cell may enter an SRAM's halo
set keep_out {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend keep_out [list \
        [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}] \
        [$inst getName]]
}

proc inside_keep_out {box} {
    foreach area $::keep_out {
        lassign $area llx lly urx ury name
        if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
            return $name
        }
    }
    return ""
}

foreach row [$block getRows] {
    set sram [inside_keep_out [$row getBBox]]
    if {$sram ne ""} {
        fail "row [$row getName] enters the halo of $sram"
    }
}

# Cells are judged once they stand on the rows, after detailed placement
set legal 1
set row_origins {}
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [lindex [$inst getLocation] 1]]} {
        set legal 0
        break
    }
}
if {!$legal} {
    puts "halos: cells are not yet on the rows, so only the rows are checked"
}

set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set sram [inside_keep_out [$inst getBBox]]
    if {$sram ne ""} {
        incr intruders
        if {$intruders <= 10} {
            fail "cell [$inst getName] enters the halo of $sram"
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells enter SRAM halos"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

# North and south pins lie between the strips, west pins within the channel,
# and the clock and reset within CHECK_PIN_REACH um of the centre.
set sides {
    clk     north
    rst_n   north
    rx_*    north
    rc_*    south
    tg_*    west
    hclk    west
    ahb_*   west
    scan_*  west
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        fail "pin $name has no side in the plan"
        continue
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
        north {
            set ok [expr {[$box yMax] == [$die yMax] && $x > $west_end && $x < $east_end}]
        }
        south {
            set ok [expr {[$box yMin] == [$die yMin] && $x > $west_end && $x < $east_end}]
        }
        west {
            set ok [expr {[$box xMin] == [$die xMin] && $y > $south_high && $y < $north_low}]
        }
    }
    if {!$ok} {
        fail [format "pin %s at (%.2f, %.2f) is not on the %s edge where the plan puts it" \
            $name [expr {$x / $dbu}] [expr {$y / $dbu}] $side]
    }
    if {$name in {clk rst_n} && abs($x - $center_x) > $::env(CHECK_PIN_REACH) * $dbu} {
        fail "pin $name is more than $::env(CHECK_PIN_REACH) um from the centre"
    }
}

# -----------------------------------------------------------------------------
# Supply layers
# -----------------------------------------------------------------------------

# Supply pins on TopMetal1, and nothing of the block on TopMetal2
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                fail "supply net [$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan flops and chains
# -----------------------------------------------------------------------------

# Spare flops join no chain until a change in metal uses them
set plain   0
set spares  0
set flops   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_dfrbpq?_[12]$} $master]} {
        incr plain
    } elseif {[regexp {^sg13g2_sdfrbpq?_[12]$} $master]} {
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } else {
            lappend flops $inst
        }
    }
}
if {$plain} {
    fail "$plain flops have no scan twin"
}
puts "scan: $spares spare flops apart"

# The source of a net, looking back through buffers and inverters: an
# instance or a port
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The clock port behind a flop, looking back through buffers, inverters and
# clock gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Before stitching each flop shifts its own output. Afterwards eight chains
# run from scan_in[i] to scan_out[i]: chains 0 to 5 on clk and chains 6 and 7
# on hclk, each clock's chains balanced to within one flop, and the longest
# chain within 10% of the mean. None ends on a synchronizer's first stage.
set own 0
foreach inst $flops {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
        fail "scan flop [$inst getName] has no scan input"
    } elseif {[source_of $net] eq $inst} {
        incr own
    }
}

if {$own == [llength $flops]} {
    puts "scan: [llength $flops] scan flops, each holding its own output; chains not stitched yet"
} else {
    # The scan flops that each flop or port feeds
    set next_flops {}
    foreach inst $flops {
        set source [source_of [[$inst findITerm SCD] getNet]]
        if {$source ne "" && $source ne $inst} {
            dict lappend next_flops $source $inst
        }
    }
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set link [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set clock [expr {$chain >= 6 ? "hclk" : "clk"}]
        while {[dict exists $next_flops $link]} {
            set readers [dict get $next_flops $link]
            if {[llength $readers] != 1} {
                fail "chain $chain forks after $length flops"
                break
            }
            set link [lindex $readers 0]
            incr length
            if {[clock_of $link] ne $clock} {
                fail "chain $chain holds [$link getName], which is not clocked by $clock"
            }
            if {$length > [llength $flops]} {
                fail "chain $chain loops"
                break
            }
        }
        set end [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        if {$end ne $link} {
            fail "chain $chain does not end at scan_out\[$chain\]"
        } elseif {[string match *first_stage* [$link getName]]} {
            fail "chain $chain ends on the synchronizer stage [$link getName]"
        }
        lappend lengths $length
    }
    puts "scan: chain lengths $lengths"
    if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
        fail "chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] scan flops"
    }
    foreach {first last} {0 5 6 7} {
        set group [lrange $lengths $first $last]
        if {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1} {
            fail "chains $first to $last are not balanced: $group"
        }
    }
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > 1.1 * $mean} {
        fail [format "the longest chain holds %d flops, %.1f%% over the mean of %.1f" \
            $longest [expr {100.0 * ($longest / $mean - 1.0)}] $mean]
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
