# =============================================================================
# macros.tcl : SRAM strips at the west and east ends of the core
# =============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# -----------------------------------------------------------------------------
# SRAMs by strip and beam
# -----------------------------------------------------------------------------

# Bank 0 is the west strip (u_strip0), bank 1 the east strip (u_strip1).
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_strip([01])\W.*g_beam\W*([0-3])\W} $name -> strip beam]} {
        error "macros: [$inst getName] belongs to no strip and beam"
    }
    dict set srams $strip $beam $inst
}
foreach strip {0 1} {
    if {![dict exists $srams $strip] || [dict size [dict get $srams $strip]] != 4} {
        error "macros: strip $strip does not hold four SRAMs"
    }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Beams 0 and 1 sit against the north edge with their pins facing south, beams
# 2 and 3 against the south edge mirrored so that their pins face north. The
# two SRAMs of a row stand two halos apart, so that no row is left between them.
set master      [[dict get $srams 0 0] getMaster]
set sram_width  [expr {[$master getWidth] / $dbu}]
set sram_height [expr {[$master getHeight] / $dbu}]
set column_step [expr {$sram_width + 2 * $halo_x}]
set strip_width [expr {$sram_width + $column_step}]

set strip_x [dict create \
    0 $core_llx \
    1 [expr {floor(($core_urx - $strip_width - $core_llx) / 0.48) * 0.48 + $core_llx}]]

dict for {strip beams} $srams {
    dict for {beam inst} $beams {
        set column [expr {$beam % 2}]
        set x [expr {[dict get $strip_x $strip] + $column * $column_step}]
        if {$beam < 2} {
            set y [expr {$core_ury - $sram_height}]
            set orientation R0
        } else {
            set y $core_lly
            set orientation MX
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        puts [format "macros: %-40s strip %d beam %d at %9.2f %9.2f %s" [$inst getName] $strip $beam $x $y $orientation]
    }
}
