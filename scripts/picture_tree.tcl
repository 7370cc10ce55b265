# =============================================================================
# picture_tree.tcl : clock tree picture, cells coloured by level
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

# The trace walks from a clock port through every cell with one signal input
# and one output, and through a clock gate entered at its CLK pin. A cell's
# level is the number of such cells between the port and its clock input.
# Any other input pin ends the trace and counts as a sink.
proc trace_tree {block port} {
    set tree  {}
    set sinks {}
    set nets  [list [[$block findBTerm $port] getNet]]
    for {set level 0} {[llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getType] eq "CORE_ANTENNACELL"} {
                    continue
                }

                set inputs  {}
                set outputs {}
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    switch [$mterm getIoType] {
                        INPUT  { lappend inputs  [$mterm getName] }
                        OUTPUT { lappend outputs [$mterm getName] }
                    }
                }

                if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                    set kind buffer
                } elseif {[string match sg13g2_slgcp_* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set kind gate
                } else {
                    dict incr sinks $level
                    continue
                }
                dict lappend tree $level [list $inst $kind]

                set output [[$inst findITerm [lindex $outputs 0]] getNet]
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set nets $next
    }
    return [list $tree $sinks]
}

lassign [trace_tree $block clk]  tree  sinks
lassign [trace_tree $block hclk] fabric_tree fabric_sinks

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set masters {}
foreach cells [concat [dict values $tree] [dict values $fabric_tree]] {
    foreach cell $cells {
        lassign $cell inst kind
        if {$kind eq "buffer"} {
            lappend masters [[$inst getMaster] getName]
        }
    }
}
set masters [lsort -unique $masters]

set columns [format "%-6s %5s" clock level]
foreach master $masters {
    append columns [format " %14s" $master]
}
append columns [format " %6s %6s" gates sinks]
puts $columns

foreach {port levels level_sinks} [list clk $tree $sinks hclk $fabric_tree $fabric_sinks] {
    set last [tcl::mathfunc::max {*}[dict keys $levels] {*}[dict keys $level_sinks]]
    for {set level 0} {$level <= $last} {incr level} {
        set count [dict create gate 0]
        foreach master $masters {
            dict set count $master 0
        }
        if {[dict exists $levels $level]} {
            foreach cell [dict get $levels $level] {
                lassign $cell inst kind
                if {$kind eq "gate"} {
                    dict incr count gate
                } else {
                    dict incr count [[$inst getMaster] getName]
                }
            }
        }
        set row [format "%-6s %5d" $port $level]
        foreach master $masters {
            append row [format " %14d" [dict get $count $master]]
        }
        set sink_count [expr {[dict exists $level_sinks $level] ? [dict get $level_sinks $level] : 0}]
        append row [format " %6d %6d" [dict get $count gate] $sink_count]
        puts $row
    }
}

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------

# Level colours, red at the root
set level_count [llength [dict keys $tree]]
set colors {}
for {set level 0} {$level < $level_count} {incr level} {
    set hue [expr {280.0 * $level / max(1, $level_count - 1) / 60.0}]
    set fraction [expr {$hue - floor($hue)}]
    switch [expr {int($hue) % 6}] {
        0 { set rgb [list 1 $fraction 0] }
        1 { set rgb [list [expr {1 - $fraction}] 1 0] }
        2 { set rgb [list 0 1 $fraction] }
        3 { set rgb [list 0 [expr {1 - $fraction}] 1] }
        4 { set rgb [list $fraction 0 1] }
        5 { set rgb [list 1 0 [expr {1 - $fraction}]] }
    }
    lappend colors [format "#%02x%02x%02x" {*}[lmap channel $rgb {expr {int(round(255 * $channel))}}]]
}
set fabric_color "#a0a0a4"

# A buffer is far below a pixel, so each tree cell gets a mark
proc mark {inst kind color size micron} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
    if {$kind eq "gate"} {
        add_label -position [list $x $y] -anchor center -color $color -size [expr {$size + 3}] "\u25c6"
    } else {
        add_label -position [list $x $y] -anchor center -color $color -size $size "\u25a0"
    }
}

# Labels work only while the GUI runs, so the picture is drawn in a GUI
# session without a window, which ends when this script returns.
gui::show {

    # -------------------------------------------------------------------------
    # Display
    # -------------------------------------------------------------------------

    # The Metal1 obstruction of the SRAM covers the whole macro and draws it
    gui::set_display_controls "Layers/*"             visible false
    gui::set_display_controls "Layers/Metal1"        visible true
    gui::set_display_controls "Layers/Metal1"        color   "#404040"
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    set micron [expr {double([$block getDbUnitsPerMicron])}]

    # -------------------------------------------------------------------------
    # Marks
    # -------------------------------------------------------------------------

    # hclk tree underneath in one colour
    dict for {level cells} $fabric_tree {
        foreach cell $cells {
            mark {*}$cell $fabric_color 3 $micron
        }
    }

    # Deepest level first, so the few cells near the root stay on top. Marks
    # shrink with the level, as the last levels are crowded.
    foreach level [lsort -integer -decreasing [dict keys $tree]] {
        set size [expr {9 - 6 * $level / max(1, $level_count - 1)}]
        foreach cell [dict get $tree $level] {
            mark {*}$cell [lindex $colors $level] $size $micron
        }
    }

    # -------------------------------------------------------------------------
    # Frame
    # -------------------------------------------------------------------------

    set die [$block getDieArea]
    set die_left   [expr {[$die xMin] / $micron}]
    set die_bottom [expr {[$die yMin] / $micron}]
    set die_right  [expr {[$die xMax] / $micron}]
    set die_top    [expr {[$die yMax] / $micron}]

    # Labels keep their size in pixels, so the margins are counted in pixels
    set pixel [expr {($die_right - $die_left) / ($width - 20.0)}]
    set area [list [expr {$die_left  - 10 * $pixel}] [expr {$die_bottom - 52 * $pixel}] \
                   [expr {$die_right + 10 * $pixel}] [expr {$die_top    + 22 * $pixel}]]

    # -------------------------------------------------------------------------
    # Clock pins
    # -------------------------------------------------------------------------

    set gap [expr {4 * $pixel}]
    foreach port {clk hclk} {
        set box [[$block findBTerm $port] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
        add_label -position [list $x $y] -anchor center -color white -size 6 "\u25a0"

        # Name by the nearest edge
        set distances [list [list [expr {$y - $die_bottom}] south] [list [expr {$die_top - $y}] north] \
                            [list [expr {$x - $die_left}] west]    [list [expr {$die_right - $x}] east]]
        switch [lindex [lsort -real -index 0 $distances] 0 1] {
            north { set position [list $x [expr {$die_top + $gap}]];         set anchor "bottom center" }
            south { set position [list $x [expr {$die_bottom - $gap}]];      set anchor "top center" }
            west  { set position [list [expr {$die_left + 2 * $gap}] $y];   set anchor "left center" }
            east  { set position [list [expr {$die_right - 2 * $gap}] $y];  set anchor "right center" }
        }
        add_label -position $position -anchor $anchor -color white -size 9 $port
    }

    # -------------------------------------------------------------------------
    # Legend
    # -------------------------------------------------------------------------

    set x [expr {$die_left + 10 * $pixel}]
    set y [expr {$die_bottom - 38 * $pixel}]
    add_label -position [list $x $y] -anchor "left center" -color white -size 10 "clk level"
    set x [expr {$x + 72 * $pixel}]
    for {set level 0} {$level < $level_count} {incr level} {
        add_label -position [list $x $y] -anchor "left center" -color [lindex $colors $level] -size 10 \
            "\u25a0 $level"
        set x [expr {$x + ([string length $level] * 7 + 24) * $pixel}]
    }
    set x [expr {$x + 16 * $pixel}]
    foreach {color text} [list white "\u25a0 buffer" white "\u25c6 clock gate" \
                               $fabric_color "\u25a0 hclk tree" "#606060" "\u25a0 SRAM"] {
        add_label -position [list $x $y] -anchor "left center" -color $color -size 10 $text
        set x [expr {$x + ([string length $text] * 7 + 22) * $pixel}]
    }

    save_image -width $width -area $area $::env(PICTURE_FILE)

} false
