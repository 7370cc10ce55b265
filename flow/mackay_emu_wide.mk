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

# The transfer register is clocked ahead of the register port's gates, so
# that its hold from the staging registers, 516 short wires behind one clock
# gate, does not rest on how closely the tree balances that gate's branch
TRANSFER_CLOCK_LEAD := 0.2

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The grade's tree left the derivative 1.38 mW over release 1.3 at full
# load, most of it the internal power of 732 sg13g2_buf_8 leaves and 94
# buf_16 buffers behind the clock gates (runs/wide_power.rst). A tree built
# of cells up to buf_4 with a 0.2 ns skew bound cut that by 0.65 mW but took
# 1,237 hold cells, so the tree is built as the grade's, and then the
# leaves, the buffers behind the gates and, after them, the trunk below the
# root are resized to the smallest cell that keeps their loads within the
# tree's slew aim. With the mended crossings the builder made 1,259 buffers
# for clk where release 3.1 had 906, and the leaves alone left the full load
# at 20.78 mW.
CLOCK_LEAF_CELLS  := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CLOCK_LEAF_SLEW   := 0.2
CLOCK_TRUNK_CELLS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

# Global placement keeps none of its own timing repairs, and the setup slack
# left on the global routes goes back as smaller cells, as in the grade:
# together 0.3 mW at full load
export GPL_KEEP_OVERFLOW := 0
export RECOVER_POWER     := 100

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Full-load standard-cell power at the typical corner: the target of
# releases 1.2 and 1.3 at 10 ns
POWER_LIMIT_MW := 20.30
