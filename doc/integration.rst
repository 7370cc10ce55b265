.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

================================
MACKAY-EMU integration notes
================================

1 Views
=======

Release 3.3 delivers two hard macros, each under its own cell name so that one
library can hold both: ``mackay_emu``, release 2.3 of the 125 MHz grade, and
``mackay_emu_wide``, release 3.3 of the wide-swath derivative MACKAY-EMU-W.
Both carry the mended crossings of the resets (block specification, sections
3.6, 3.8 and 5) and keep the ports, outlines and pins of releases 2.1 and
3.1. Their netlists, DEFs, GDS, SPEF and timing views are their own. ``make views``
builds every view of one block from the repository into
``build/BLOCK/final/``, where BLOCK is ``mackay_emu_125`` (the default) or
``mackay_emu_wide`` as given on the command line (``make views
BLOCK=mackay_emu_wide``). ``make signoff`` builds and signs off both blocks.
None of the views is committed. The figures in these notes are read from the
views by ``scripts/view_figures.py``, which writes them to
``view_figures.txt`` beside the views. The table below lists the views of a
block, with CELL standing for its cell name.

=====================  ==========================================  =================================
View                   File                                        Content
=====================  ==========================================  =================================
Layout                 ``CELL.gds``                                routed block with the SRAM layouts
Placed design          ``CELL.def``                                routed DEF, spare cells included
Abstract               ``CELL.lef``                                outline, pins, obstructions
Timing, slow corner    ``CELL_slow.lib``                           1.08 V, 125 C, functional mode
Timing, fast corner    ``CELL_fast.lib``                           1.32 V, -40 C, functional mode
Netlist                ``CELL.v``                                  routed netlist with scan
Parasitics             ``CELL.spef``                               extracted from the routed block
Constraints            ``CELL_func.sdc``,                          both modes, clocks propagated
                       ``CELL_shift.sdc``
Scan chains            ``CELL.scan_chains.txt``                    order of every chain
=====================  ==========================================  =================================

Each Liberty view is written in a session with only its own corner loaded, so
the fast view carries fast delays throughout. The constraints behind them have
no driving cell, which the model would otherwise count into every arc. They
carry the block's maximum transition on every net, 0.8 ns in the grade and
1.0 ns in the derivative, and the chip must drive the block's inputs within
that bound.

The views of both blocks leave out the following.

* The timing views model the functional mode only. Shift-mode timing is
  signed off inside the block, and ``scan_en`` and ``scan_mode`` carry no arc.
* No arc crosses between ``clk`` and ``hclk``. The block's crossings are
  synchronized inside it.
* ``rst_n`` has a setup arc only, since it is asynchronous and released
  through a synchronizer inside the block.
* The 22 AHB-Lite inputs that the block never reads (``ahb_haddr[1:0]``,
  ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``) have no arc, and the
  8 read-data bits that are constant (``ahb_hrdata[18, 20, 21, 23, 25, 28, 29,
  31]``) have none either. The two identities differ only in their low half,
  so these bits are the same in both blocks.
* The timing views hold no power data. Power is given in section 7.
* The SPEF is one extraction, with the kit's one set of extraction rules for
  both corners.
* The GDS holds no metal fill and no seal ring. The kit's density rules were
  not run on the block.

2 Blocks and changes
====================

Release 2.3 of the grade takes the place of releases 2.1 and 2.2 in the chip,
and release 3.3 of the derivative that of releases 3.1 and 3.2. Their ports,
registers, outlines, pins, pin order and supply straps are unchanged. What
software sees of the resets moved in releases 2.2 and 3.2: STATUS.COMPUTE_RESET
rises at the second or third hclk edge after ``rst_n`` falls and clears within
11 hclk cycles after it rises, and the counter copies read zero after a reset
as the block specification, section 3.8, gives. Releases 2.3 and 3.3 have the
function of releases 2.2 and 3.2, with the two flops that bring the compute
reset into the fabric domain inside the synchronizer wrapper
(``u_cfg_cdc.u_sync_answered``). Each block is laid out and signed off again,
so its netlist, DEF, GDS, SPEF, chain order and timing views are its own.

The derivative is a block of its own for a chip whose receive windows span
twice the range. It has the function, ports, register map, pin order and
cycle counts of the grade. The table below gives what differs between the two
blocks for the chip.

=================================  ========================  ========================
Item                               ``mackay_emu``            ``mackay_emu_wide``
=================================  ========================  ========================
Release                            2.1                       3.1
``clk`` at the slow corner         125 MHz (8 ns)            100 MHz (10 ns)
Bins per beam and PRI              2,048                     4,096
SRAMs                              eight 1024 x 64           eight 2048 x 64
ID register                        0x4D4B4531                0x4D4B4557
Outline                            4,586.64 x 1,163.61 um    4,048.80 x 2,208.78 um
Maximum transition, both modes     0.8 ns                    1.0 ns
Crossing and ``rst_n`` bounds      8 ns                      10 ns
Scan ports 0 to 5, func mode       4.0 ns each way           5.0 ns each way
SRAM clock lead, slow corner       1.6 ns                    0.8 ns
Read-data register lead            0.8 ns                    0.4 ns
Full-load power limit              25.4 mW                   20.30 mW
First bin after the strobe         96 ns                     120 ns
=================================  ========================  ========================

The fabric clock, scan shift at 25 MHz, the port budgets, the pin edges and
layers, the 12-cycle latency and the throughput are the same in both blocks.
The derivative's register fields that hold a bin or a length are one bit
wider (MACKAY-EMU interface datasheet, section 1).

The integration notes of release 2.0 stand in its commit b15ff36, and those of
release 1.3, with the spare cells that its change in metal used, in its commit
ec615f4.

3 Outline, pins and supplies
============================

The grade's outline is that of releases 1.0 to 2.0, a 4:1 rectangle of
4,586.64 x 1,163.61 um (5.337 mm2). The derivative's is 4,048.80 x 2,208.78 um
(8.943 mm2). The table below gives the pins by edge, the same in both blocks.

====================================  =====  ======  ======
Ports                                 Pins   Edge    Layer
====================================  =====  ======  ======
``rx_*``, ``clk``, ``rst_n``          37     north   Metal2
``rc_*``                              35     south   Metal2
``tg_*``, ``hclk``, ``ahb_*``,        106    west    Metal3
``scan_*``
====================================  =====  ======  ======

The derivative's pins are those of the grade on the same edges and layers, in
the same order and at the same pitch, with each edge's group centred on its
edge of the derivative's outline. The east edge has no pins. Signals route on
Metal2 to Metal5 inside the block, and TopMetal2 is left free for the chip.

The block's supply pins are its TopMetal1 straps, which run north to south
across the whole block. The chip's grid on TopMetal2 should drop onto every one
of them. The grid is given in the table below. Both blocks are built by the
same grid plan, and the grade's grid is that of releases 1.0 to 2.0 on the
same outline.

=========  ==========  ========  ==========  =====================================
Layer      Width (um)  Pitch     Direction   Extent
=========  ==========  ========  ==========  =====================================
TopMetal1  5.0         75.6 um   vertical    whole block, VDD and VSS alternating
Metal5     4.0         20.0 um   horizontal  over each SRAM, down to its Metal4
                                             supply pins
Metal1     0.44        7.56 um   horizontal  standard-cell rails on every row
=========  ==========  ========  ==========  =====================================

The grade has 60 VDD and 61 VSS straps on TopMetal1, the derivative 53 VDD and
54 VSS.

The static IR-drop limit of 2% per rail holds for the block's own grid, fed
on its TopMetal1 straps. Release 2.0 of the grade dropped 0.037% (0.44 mV) on
VDD and 0.032% (0.39 mV) on VSS. Release 2.1 drops 0.035% (0.42 mV) on
VDD and 0.040% (0.48 mV) on VSS (whole sign-off run signoff_12), release 3.1
of the derivative 0.026% (0.31 mV) and 0.041% (0.49 mV) (run signoff_13).
The chip's grid down to those straps adds its own
drop, so the chip must budget the two together.

The standard-cell area carries groups of spare cells for a later change in
the metal layers alone, on a grid of 360 x 230 um. A layout from the RTL
leaves them unused. Each group holds two sg13g2_inv_1, two
sg13g2_nand2_1, two sg13g2_nor2_1, an sg13g2_a21oi_1, an sg13g2_mux2_1, an
sg13g2_buf_2 and an sg13g2_sdfrbpq_1, in one row, with three sg13g2_tielo
cells that hold every input low. The outputs are open, and the scan flop's
clock and reset are tied low as well, so a change that uses it must connect
them. The instances are named ``spare_LINE_COLUMN_N`` (the tie cells
``_tieN``), and their places are fixed. The grade carries 32 groups, placed
as in release 1.2. The table below gives them by region, with the lower-left
corner of each group's first tie cell. The derivative carries 45 groups on
the same grid over its own core.

=====================================  ======  ===========================  ====================
Region                                 Groups  x (um)                       y (um)
=====================================  ======  ===========================  ====================
Centre, between the strips             16      1,753, 2,113, 2,473, 2,833   234, 465, 696, 926
Channel of the west strip (bank 0)     8       313, 673, 1,033, 1,393       465, 696
Channel of the east strip (bank 1)     8       3,193, 3,553, 3,913, 4,273   465, 696
=====================================  ======  ===========================  ====================

No row of the grade's core lies farther than 323 um from a group. The spare
cells and their tie cells are counted apart from the design's cells. The
project's own checks tell a used spare cell from an unused one by its
connections, count unused spare flops apart from the clock gating share and
the chains, and allow them no clock. Where a wire of another net runs over a
pin of a spare cell, a change that needs that pin must route the net again.

4 Clocks and resets
===================

``clk`` (125 MHz in the grade, 100 MHz in the derivative) and ``hclk``
(50 MHz) are asynchronous and need no phase relation. The clock tree inside
the block starts at each clock pin. The table below gives its insertion delay
as the Liberty views give it, at a sharp edge on the clock pin (rising edge),
from the shortest to the longest path.

=======  ======  ===========================  ===========================
Clock    Corner  Grade (ns)                   Derivative (ns)
=======  ======  ===========================  ===========================
clk      slow    0.816 to 2.487               0.988 to 2.038
clk      fast    0.374 to 1.101               0.471 to 0.907
hclk     slow    1.666 to 1.774               1.341 to 1.436
hclk     fast    0.722 to 0.772               0.580 to 0.622
=======  ======  ===========================  ===========================

The shortest ``clk`` paths are those of the SRAM clock pins, which the tree is
built to clock ahead of most registers at the slow corner, by 1.6 ns in the
grade and 0.8 ns in the derivative. The SRAM read-data registers and the
parity and half-select registers of edge 9 are built to be clocked ahead of
the other registers by 0.8 ns in the grade and 0.4 ns in the derivative, so
that the SRAM read and the transport of its data to the merge each have a
period plus that lead: 8.8 ns in the grade and 10.4 ns in the derivative. The
other registers lie near the longest figure. The chip's tree should balance
the block's clock pins against this insertion delay, which is how the port
budgets in section 5 were signed off.

``rst_n`` may be asserted and released at any time, and its release is
synchronized inside the block. ``ahb_hresetn`` must be released in step with
``hclk``, as AHB-Lite requires, because it resets the AHB slave directly. Each
reset may be applied alone, and the effect is given in the MACKAY-EMU block
specification, section 5.

5 Port timing
=============

The port budgets are the same in both blocks, those of the 100 MHz releases,
because the delays of the neighbours outside the block do not shrink with the
period. The sign-off checks every port against them, counted from the mean
clock arrival at the port registers. The Liberty views give the same windows
at the block's pins, counted from the edge at the clock pin. The table below
gives the budgets and the time that they leave the block, which is the period
less the budget.

=========  ======  ===========  ===================  ===================
Ports      Dir     Budget (ns)  Available, grade     Available,
                                (ns)                 derivative (ns)
=========  ======  ===========  ===================  ===================
rx_*       in      4.5          3.5                  5.5
tg_*       in      5.0          3.0                  5.0
rc_*       out     4.0          4.0                  6.0
ahb_*      in      11.0         9.0                  9.0
ahb_*      out     11.0         9.0                  9.0
=========  ======  ===========  ===================  ===================

The setup, hold and clock-to-output times of each port group at the pins, at
both corners, at sharp edges and, for outputs, at the constraints' load of
20 fF, are read from each block's Liberty views with the margin that they leave
against the available time. ``make views`` writes them for each block
into ``view_figures.txt`` beside the views. In the functional mode the
scan ports are timed with half a period of their chain's clock each way, 4.0 ns
in the grade and 5.0 ns in the derivative for chains 0 to 5, and 10 ns for
chains 6 and 7.

At 8 ns the grade's range-compression outputs have 4.0 ns, where release 1.3
needed up to 3.090 ns at the slow corner. Budgets scaled with the period would
have given input delays of 3.6 and 4.0 ns and an output delay of 3.2 ns, which
the neighbours cannot meet.

Note that the hold times at the pins can be positive. They are met when the
chip's tree clocks the block's pins early by the insertion delay of section 4,
as balancing does. A chip that clocks the pins in step with its own registers
must instead hold the inputs for those times after the edge. The slowest
output is ``ahb_hrdata``, whose read multiplexer lies between the registers and
the pins.

6 Test
======

``scan_mode`` and ``scan_en`` must be held low in functional operation. In
test mode the eight chains of either block run from ``scan_in[i]`` to
``scan_out[i]``, shifted at up to 25 MHz. Chains 0 to 5 hold the ``clk`` flops
and chains 6 and 7 the ``hclk`` flops. The table below gives the chains of
each routed block.

=======  =====  ===========================  ===========================
Chains   Clock  Flops, grade                 Flops, derivative
=======  =====  ===========================  ===========================
0 to 5   clk    745 745 745 745 744 744      754 754 753 753 753 753
6, 7     hclk   558 558                      567 567
=======  =====  ===========================  ===========================

Every flop of the design is a scan flop, and the spare scan flops are on no
chain. Within each clock the chains are balanced to one flop, and the longest
chain stays within 10% of the mean of all eight. A full load takes as many
shift cycles as the longest chain holds flops. In release 2.0 the 5,584 scan
flops formed chains of 745 and 744 flops on ``clk`` and 558 on ``hclk``, the
longest 6.7% over the mean. No chain mixes clocks, so no lockup latch is
needed, and every chain ends on a flop with a reset. Clock gates pass the
clock while ``scan_en`` is high. With ``scan_mode`` high, ``rst_n`` reaches
every compute flop directly.

Each chain is shifted in simulation through the routed netlist of each block
(``make check-scan``, part of ``make signoff``). No ATPG was run, and no fault
coverage is given. The SRAMs' BIST ports are tied off inside the block, so the
memories are tested through the functional path only.

7 Power
=======

Power is standard-cell power, held to the limits of the MACKAY-EMU block
specification, section 8. The table below gives the three figures of each
block at the typical corner (1.20 V, 25 C), each from the
activity of one testbench run at the block's own period on the routed netlist
with the parasitics of the SPEF view (``make power``). The activity is
zero-delay, so glitches are not counted. The SRAMs are estimated apart, from
the same runs, and recorded beside these figures.

============  ==================  ========================  =========================
Load          Testbench run       Grade, at 8 ns            Derivative, at 10 ns
============  ==================  ========================  =========================
Full load     ``test=workload``   23.03 mW                  20.28 mW
Partial load  ``test=partial``    7.29 mW (31.7%)           6.36 mW (31.4%)
Idle          ``test=idle``       3.13 mW (13.6%)           2.39 mW (11.8%)
SRAMs, full   ``test=workload``   1.170 mW (estimate)       1.620 mW (estimate)
============  ==================  ========================  =========================

The figures are those of releases 2.3 and 3.3 on the layouts of the record run
signoff_17 and the release run release_10. Each power record also holds the
run's clk cycles, samples accepted and input toggle rate, which must equal
those of the reference runs of releases 2.2 and 3.2, whose function these
releases keep (``scripts/power_activity.json``).

The limits are 25.4 mW at full load in the grade and 20.30 mW in the
derivative, and in both 40% (partial load) and 15% (idle) of the full load.
Release 2.0 of the grade gave 23.63, 7.13 and 2.94 mW at 8 ns, with the eight
SRAMs estimated at 1.170, 0.289 and 0.008 mW, and the sign-off command's own
full-load figure was 24.62 mW, 4% above that of ``make power``. Release 1.3
gave 19.66, 5.71 and 1.93 mW at 10 ns against the limit of 20.30 mW that the
derivative keeps.

The SRAM figures are estimates. They rest on the power tables of the SRAM's
typical Liberty view, not on a simulation of the array. Power at the slow and
fast corners was not computed.

8 Latency to range compression
==============================

The first bin of every line leaves exactly 12 clk cycles after the cycle in
which the accepted strobe is at ``tg_pri_strobe``: 96 ns in the grade at 8 ns
and 120 ns in the derivative at 10 ns. Range compression can arm its window at
that offset. A line of L bins ends 12 + L - 1 cycles after the strobe.
