# =============================================================================
# picture.tcl : layout picture with units, SRAMs and pins
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM).lef
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]

# Highlight groups and labels work only while the GUI runs, so the picture is
# drawn in a GUI session without a window, which ends when this script returns.
gui::show {

    # -------------------------------------------------------------------------
    # Display
    # -------------------------------------------------------------------------

    # The Metal1 obstruction of the SRAM covers the whole macro and draws it.
    # The GUI drops cells below about a pixel unless the detailed view is on,
    # which outlines every cell in grey at any width. The units are highlighted
    # over them. Fill and antenna cells hold no logic and stay hidden.
    gui::set_display_controls "Layers/*"             visible false
    gui::set_display_controls "Layers/Metal1"        visible true
    gui::set_display_controls "Layers/Metal1"        color   "#34466e"
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Detailed view"   visible true

    # -------------------------------------------------------------------------
    # Units
    # -------------------------------------------------------------------------

    # The GUI gives each highlight group a fixed colour, which the legend
    # repeats. The SRAMs are FIXED, so the filter keeps them out of the strips.
    set units {
        0 "#00ff00" "gate, filter"           {u_rx_gate.* u_fd_filter.*}
        1 "#ffff00" "bank writer"            {u_bank_writer.*}
        2 "#00ffff" "strip registers"        {u_strip0.* u_strip1.*}
        3 "#ff00ff" "readout"                {u_readout.*}
        4 "#ff0000" "control, crossing, AHB" {u_ctrl.* u_cfg_cdc.* u_ahb_regs.* u_reset_sync.*}
    }
    foreach {group color text patterns} $units {
        foreach pattern $patterns {
            select -type Inst -name $pattern -filter "Placement status=PLACED" -highlight $group
        }
    }

    # Spare cells stand fixed in groups
    select -type Inst -name spare_* -highlight 7
    gui::clear_selections

    # -------------------------------------------------------------------------
    # Frame
    # -------------------------------------------------------------------------

    set block  [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die    [$block getDieArea]
    set die_left   [expr {[$die xMin] / $micron}]
    set die_bottom [expr {[$die yMin] / $micron}]
    set die_right  [expr {[$die xMax] / $micron}]
    set die_top    [expr {[$die yMax] / $micron}]

    # Labels keep their size in pixels, so the margins are counted in pixels
    set pixel [expr {($die_right - $die_left) / ($width - 20.0)}]
    set area [list [expr {$die_left  - 10 * $pixel}] [expr {$die_bottom - 52 * $pixel}] \
                   [expr {$die_right + 10 * $pixel}] [expr {$die_top    + 22 * $pixel}]]

    # -------------------------------------------------------------------------
    # SRAMs
    # -------------------------------------------------------------------------

    foreach strip {0 1} {
        foreach beam {0 1 2 3} {
            set box [[$block findInst "u_strip$strip.g_beam\\\[$beam\\\].u_sram.u_macro"] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
            add_label -position [list $x $y] -anchor center -color white -size 9 "beam $beam, bank $strip"
        }
    }

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    # A pin is far below a pixel, so each signal pin gets a mark
    set interfaces {rx receiver rc "range compression" tg timing ahb AHB-Lite hclk AHB-Lite scan scan}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
        add_label -position [list $x $y] -anchor center -color white -size 5 "\u25a0"

        # Nearest die edge
        set distances [list [list [expr {$y - $die_bottom}] south] [list [expr {$die_top - $y}] north] \
                            [list [expr {$x - $die_left}] west]    [list [expr {$die_right - $x}] east]]
        set edge [lindex [lsort -real -index 0 $distances] 0 1]
        lappend edge_x($edge) $x
        lappend edge_y($edge) $y
        set prefix [lindex [split [$bterm getName] _] 0]
        if {[dict exists $interfaces $prefix]} {
            lappend edge_names($edge) [dict get $interfaces $prefix]
        }
    }

    # Interface names by edge
    set gap [expr {4 * $pixel}]
    foreach edge [array names edge_names] {
        set x_end    [tcl::mathfunc::max {*}$edge_x($edge)]
        set y_middle [expr {([tcl::mathfunc::min {*}$edge_y($edge)] + [tcl::mathfunc::max {*}$edge_y($edge)]) / 2}]
        switch $edge {
            north { set position [list [expr {$x_end + $gap}] [expr {$die_top + $gap}]];    set anchor "bottom left" }
            south { set position [list [expr {$x_end + $gap}] [expr {$die_bottom - $gap}]]; set anchor "top left" }
            west  { set position [list [expr {$die_left + 2 * $gap}] $y_middle];           set anchor "left center" }
            east  { set position [list [expr {$die_right - 2 * $gap}] $y_middle];          set anchor "right center" }
        }
        add_label -position $position -anchor $anchor -color white -size 9 \
            [join [lsort -unique $edge_names($edge)] ", "]
    }

    # -------------------------------------------------------------------------
    # Legend
    # -------------------------------------------------------------------------

    # Entries are spaced by a generous width per character, as label widths
    # cannot be measured
    set x [expr {$die_left + 10 * $pixel}]
    set y [expr {$die_bottom - 38 * $pixel}]
    set extra {- "#0000ff" "spares" {} - "#a0a0a4" "other cells" {} - "#4e69a5" "SRAM" {}}
    foreach {group color text patterns} [concat $units $extra] {
        add_label -position [list $x $y] -anchor "left center" -color $color -size 10 "\u25a0 $text"
        set x [expr {$x + ([string length $text] * 7 + 26) * $pixel}]
    }

    save_image -width $width -area $area $::env(PICTURE_FILE)

} false
