# =============================================================================
# mackay_emu_wide.mk : block settings of the wide-swath derivative
# =============================================================================

TOP         := mackay_emu_wide
DESIGN_FILE := design_wide.json
SRAM        := RM_IHPSG13_1P_2048x64_c2_bm_bist

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Sized at 52% utilization for 651,870 um2 of cells and taps and 3,933,069
# um2 of SRAM: 8,817,190 um2 of core. The channel between the SRAM rows of a
# strip is set so that the centre between the strips is about 800 um wide
# (579 rows, 2,188.62 um, by 8,393 sites, 4,028.64 um). The derivation is in
# the specification's floorplan section.
DIE_AREA      := 0 0 4048.800 2208.780
CORE_AREA     := 10.080 10.080 4038.720 2198.700
FLOORPLAN_DEF := flow/mackay_emu_wide.floorplan.def

# -----------------------------------------------------------------------------
# Clock leads at the slow corner
# -----------------------------------------------------------------------------

SRAM_CLOCK_LEAD := 0.8
READ_CLOCK_LEAD := 0.4

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Full-load standard-cell power at the typical corner: the target of
# releases 1.2 and 1.3 at 10 ns
POWER_LIMIT_MW := 20.30
