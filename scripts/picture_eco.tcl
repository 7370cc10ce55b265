# =============================================================================
# picture_eco.tcl : changed nets and used spare cells of an ECO
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set block [ord::get_db_block]

# Changed nets, as the ECO lists them, and used spare cells
proc names_in {path} {
    set names {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^(#|net\s)} $line] || ![regexp {^(\S+)} $line match name]} {
            continue
        }
        lappend names $name
    }
    close $file
    return $names
}

set nets  [names_in $::env(PICTURE_NETS)]
set left  {}
set top   {}
set cells [names_in $::env(PICTURE_SPARES)]

# Window round the changed nets' pins, with a margin
set micron [expr {double([$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture_eco: no net $name"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {20 * $micron}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $micron}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $micron}] \
               [expr {([tcl::mathfunc::max {*}$xs] + 6 * $margin) / $micron}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $micron}]]

gui::show {

    # -------------------------------------------------------------------------
    # Display
    # -------------------------------------------------------------------------

    # Cells are outlined in grey and every routed net is hidden but those of
    # the ECO, which are highlighted over them
    gui::set_display_controls "Layers/*"             visible false
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Detailed view"   visible false

    foreach name $nets {
        select -type Net -name $name -highlight 4
    }
    foreach name $cells {
        select -type Inst -name $name -highlight 1
    }
    gui::clear_selections

    # One label for each spare group, above its first cell used
    set pixel [expr {([lindex $area 2] - [lindex $area 0]) / double($width)}]
    set groups {}
    foreach name $cells {
        regexp {^(spare_\d+_\d+)_} $name match group
        set inst [$block findInst $name]
        set master [string map {sg13g2_ {}} [[$inst getMaster] getName]]
        dict lappend groups $group [lindex [split $master _] 0]
        set box [$inst getBBox]
        if {![dict exists $left $group] || [$box xMin] < [dict get $left $group]} {
            dict set left $group [$box xMin]
        }
        dict set top $group [$box yMax]
    }
    dict for {group masters} $groups {
        set x [expr {[dict get $left $group] / $micron}]
        set y [expr {[dict get $top $group] / $micron + 3 * $pixel}]
        add_label -position [list $x $y] -anchor "bottom left" -color white -size 9 \
            "[string map {spare_ {group }} $group] ([llength $masters])"
    }

    set x [expr {[lindex $area 0] + 10 * $pixel}]
    set y [expr {[lindex $area 1] + 12 * $pixel}]
    add_label -position [list $x $y] -anchor "left center" -color "#ff0000" -size 10 \
        "\u25a0 changed nets (Metal2, Metal3)"
    add_label -position [list [expr {$x + 260 * $pixel}] $y] -anchor "left center" -color "#ffff00" -size 10 \
        "\u25a0 spare cells used"

    save_image -width $width -area $area $::env(PICTURE_FILE)

} false
