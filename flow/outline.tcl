# =============================================================================
# outline.tcl : die and core sized from the netlist's area
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     RM_IHPSG13_1P_1024x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog $::env(OUTLINE_NETLIST)
link_design mackay_emu

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set um2   [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Every flop becomes its scan twin after the floorplan
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> plain]} {
        set twin [$db findMaster sg13g2_s$plain]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / $um2 - $area}]
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set utilization 0.52
set aspect      4.0
set row_height  3.78
set site_width  0.48
set margin      10.08

# The clock tree, hold cells and timing repair add to the cells after the
# floorplan. Their share was measured on the routed layout of run route_6
# (655,356 um2 of cells against 579,913 um2 of netlist and scan growth), so
# that the routed block, not the floorplan, comes out at the utilization.
set layout_growth 0.13

set placed_area [expr {($cell_area + $scan_area) * (1.0 + $layout_growth) + $macro_area}]
set core_area   [expr {$placed_area / $utilization}]
set rows        [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites       [expr {round($aspect * $rows * $row_height / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Two SRAM rows and the channel between them must fit the height
set sram_master [$db findMaster $sram]
set sram_height [expr {[$sram_master getHeight] / double([$block getDbUnitsPerMicron])}]
set channel     [expr {$core_height - 2 * $sram_height}]
if {$channel < 200.0} {
    error "outline: channel of [format %.1f $channel] um between the SRAM rows is too small"
}

puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "outline: core %.2f x %.2f um (%d rows), channel %.1f um, utilization %.2f%% expected after layout" \
    $core_width $core_height $rows $channel [expr {100 * $placed_area / ($core_width * $core_height)}]]

# The floorplan fits whole rows and sites into the core area; half of one
# more on each axis keeps rounding from losing the last.
set core_urx [expr {$margin + $core_width + $site_width / 2}]
set core_ury [expr {$margin + $core_height + $row_height / 2}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by flow/outline.tcl from $::env(OUTLINE_NETLIST)"
puts $out [format "# cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $scan_area $macro_area $core_width $core_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_urx $core_ury]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]]
close $out
