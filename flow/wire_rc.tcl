# =============================================================================
# wire_rc.tcl : estimated wire values as sign-off extracts them
# =============================================================================

# Sign-off scales one extraction by corner, its capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one, and takes each via's resistance
# from the technology LEF. The platform's values are those of the typical
# corner, with a tenth of the via resistance. Estimates for repair take the
# same scales, so that slew, load and slack come out as sign-off reads them.
set wire_scales {slow 1.12 fast 0.88}

set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $file]
close $file

set layer_values [regexp -all -inline \
    {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $platform_rc]
set wire_values [regexp -all -inline \
    {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $platform_rc]
if {[llength $layer_values] == 0 || [llength $wire_values] == 0} {
    error "wire_rc: no layer or wire values in $::env(PLATFORM_DIR)/setRC.tcl"
}

# -----------------------------------------------------------------------------
# Capacitance by corner
# -----------------------------------------------------------------------------

# A session of one corner names it in wire_corner and takes its scale alone
if {[info exists ::wire_corner]} {
    set corner_options [list $::wire_corner {}]
} else {
    set corner_options {}
    foreach corner $::env(CORNERS) {
        lappend corner_options $corner [list -corner $corner]
    }
}

foreach {corner option} $corner_options {
    set scale [dict get $wire_scales $corner]
    foreach {line layer resistance capacitance} $layer_values {
        set_layer_rc {*}$option -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} $wire_values {
        set_wire_rc {*}$option -$kind -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
}

# -----------------------------------------------------------------------------
# Via resistance
# -----------------------------------------------------------------------------

# The LEF gives ohms per cut, the session kilohms
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
}
