# =============================================================================
# pdn.tcl : Metal1 rails, Metal5 over the SRAMs, TopMetal1 pins
# =============================================================================

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 straps span the block and are its supply pins; TopMetal2 is left
# to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supply pins are upright Metal4 bars; VDD! reaches only 38.8 um in
# from the pin edge on most bars, so the Metal5 pitch puts a VDD strap there
# in both orientations.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

define_pdn_grid -name sram -macro -cells $::env(SRAM) \
    -voltage_domains CORE -halo [list $halo_x $halo_y] -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0 -starts_with POWER

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
