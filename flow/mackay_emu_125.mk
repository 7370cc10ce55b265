# =============================================================================
# mackay_emu_125.mk : block settings of the 125 MHz grade
# =============================================================================

TOP         := mackay_emu
DESIGN_FILE := design.json
SRAM        := RM_IHPSG13_1P_1024x64_c2_bm_bist

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline of release 1.0, which the chip's floorplan holds. It was sized
# for 52% utilization of the routed cells at 4:1.
DIE_AREA      := 0 0 4586.640 1163.610
CORE_AREA     := 10.080 10.080 4576.560 1153.530
FLOORPLAN_DEF := flow/mackay_emu_125.floorplan.def

# -----------------------------------------------------------------------------
# Clock leads at the slow corner
# -----------------------------------------------------------------------------

# The SRAM read (7.72 ns derated) and the edge-9 transport share two cycles:
# the SRAM clock pins run 1.6 ns ahead of the registers and the read-data
# registers 0.8 ns ahead, so each stage gets 8.8 ns
SRAM_CLOCK_LEAD := 1.6
READ_CLOCK_LEAD := 0.8

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Full-load standard-cell power at the typical corner: the energy per cycle
# of release 1.2's 20.30 mW at 10 ns, held at 8 ns (20.30 x 10 / 8 = 25.375,
# rounded to 25.4 mW)
POWER_LIMIT_MW := 25.4

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

# The outline holds 52% utilization, so the growth of the cell area from the
# scan netlist is spent sparingly. Global placement keeps none of the buffers
# and sizes of its own timing passes, since repair after it buffers the same
# nets again. The leaves of the clock tree and the buffers behind its clock
# gates are resized as in the derivative, and the setup slack that repair
# leaves on the global routes goes back as smaller cells.
export GPL_KEEP_OVERFLOW := 0
CLOCK_LEAF_CELLS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export RECOVER_POWER := 100
