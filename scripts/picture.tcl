# =============================================================================
# picture.tcl : layout picture from a DEF
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Supply wires and filler cells are left out: at this size they hide the
# floorplan
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
set hidden {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $control false]
}
save_image -width $width {*}$hidden $::env(PICTURE_FILE)
