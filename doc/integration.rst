.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

================================
MACKAY-EMU integration notes
================================

1 Views
=======

The block is delivered as one hard macro, ``mackay_emu``, of release 2.0, the
125 MHz speed grade of release 1.3. ``make views`` builds every view of it
from the repository into ``build/final/``, and none is committed. The figures
in these notes are read from the views of the release run release_5 on a
clean clone of commit b15ff36 by ``scripts/view_figures.py``, which writes
them to ``view_figures.txt`` beside the views. The table below lists the
views.

=====================  ==========================================  =================================
View                   File                                        Content
=====================  ==========================================  =================================
Layout                 ``mackay_emu.gds``                          routed block with the SRAM layouts
Placed design          ``mackay_emu.def``                          routed DEF, spare cells included
Abstract               ``mackay_emu.lef``                          outline, pins, obstructions
Timing, slow corner    ``mackay_emu_slow.lib``                     1.08 V, 125 C, functional mode
Timing, fast corner    ``mackay_emu_fast.lib``                     1.32 V, -40 C, functional mode
Netlist                ``mackay_emu.v``                            routed netlist with scan
Parasitics             ``mackay_emu.spef``                         extracted from the routed block
Constraints            ``mackay_emu_func.sdc``,                    both modes, clocks propagated
                       ``mackay_emu_shift.sdc``
Scan chains            ``mackay_emu.scan_chains.txt``              order of every chain
=====================  ==========================================  =================================

Each Liberty view is written in a session with only its own corner loaded, so
the fast view carries fast delays throughout. The constraints behind them have
no driving cell, which the model would otherwise count into every arc. They
carry the maximum transition of 0.8 ns on every net, and the chip must drive
the block's inputs within that bound.

The views leave out the following.

* The timing views model the functional mode only. Shift-mode timing is
  signed off inside the block, and ``scan_en`` and ``scan_mode`` carry no arc.
* No arc crosses between ``clk`` and ``hclk``. The block's crossings are
  synchronized inside it.
* ``rst_n`` has a setup arc only, since it is asynchronous and released
  through a synchronizer inside the block.
* The 22 AHB-Lite inputs that the block never reads (``ahb_haddr[1:0]``,
  ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``) have no arc, and the
  8 read-data bits that are constant (``ahb_hrdata[18, 20, 21, 23, 25, 28, 29,
  31]``) have none either.
* The timing views hold no power data. Power is given in section 7.
* The SPEF is one extraction, with the kit's one set of extraction rules for
  both corners.
* The GDS holds no metal fill and no seal ring. The kit's density rules were
  not run on the block.

2 Changes from release 1.3
==========================

Release 2.0 takes the place of release 1.3 in the chip. Its function, ports,
registers and cycle counts are those of release 1.3, the blank marker on
blanked bins included (interface datasheet, section 3), and its outline, pins,
pin order and supply straps are those of releases 1.0 to 1.3. It is laid out
anew, so its netlist, DEF, GDS, SPEF, chain order and timing views are its
own. The table below gives what changes for the chip.

===============================  ==========================  ==========================
Item                             Release 1.3                 Release 2.0
===============================  ==========================  ==========================
``clk`` at the slow corner       100 MHz (10 ns)             125 MHz (8 ns)
Maximum transition, both modes   1.0 ns                      0.8 ns
Crossing and ``rst_n`` bounds    10 ns                       8 ns
Full-load power limit            20.30 mW                    25.4 mW
Full-load power                  19.66 mW at 10 ns           23.63 mW at 8 ns
``rc_*`` clock to output, slow   2.649 to 3.090 ns           2.850 to 3.218 ns
===============================  ==========================  ==========================

The full-load limit of 25.4 mW holds the energy per cycle of release 1.2's
limit, 20.30 mW at 10 ns, at 8 ns. The fabric clock, scan shift, the port
budgets and the 12-cycle latency are unchanged, and the Liberty figures of
every port group are given in section 5.

The integration notes of release 1.3, with the spare cells that its change
in metal used, stand in its commit ec615f4.

3 Outline, pins and supplies
============================

The outline is a 4:1 rectangle of 4,586.64 x 1,163.61 um (5.337 mm2). The
table below gives the pins by edge.

====================================  =====  ======  ======
Ports                                 Pins   Edge    Layer
====================================  =====  ======  ======
``rx_*``, ``clk``, ``rst_n``          37     north   Metal2
``rc_*``                              35     south   Metal2
``tg_*``, ``hclk``, ``ahb_*``,        106    west    Metal3
``scan_*``
====================================  =====  ======  ======

The east edge has no pins. Signals route on Metal2 to Metal5 inside the
block, and TopMetal2 is left free for the chip.

The block's supply pins are its TopMetal1 straps, which run north to south
across the whole block. The chip's grid on TopMetal2 should drop onto every one
of them. The grid is given in the table below. It is built by the same grid
plan on the same outline as in releases 1.0 to 1.3.

=========  ==========  ========  ==========  =====================================
Layer      Width (um)  Pitch     Direction   Extent
=========  ==========  ========  ==========  =====================================
TopMetal1  5.0         75.6 um   vertical    whole block, VDD and VSS alternating
                                             (60 VDD, 61 VSS)
Metal5     4.0         20.0 um   horizontal  over each SRAM, down to its Metal4
                                             supply pins
Metal1     0.44        7.56 um   horizontal  standard-cell rails on every row
=========  ==========  ========  ==========  =====================================

The static IR-drop limit of 2% per rail holds for the block's own grid, fed
on its TopMetal1 straps, and the block drops 0.037% (0.44 mV) on VDD and
0.032% (0.39 mV) on VSS. The chip's grid down to those straps adds its own
drop, so the chip must budget the two together.

The standard-cell area carries 32 groups of spare cells for a later change in
the metal layers alone, placed as in release 1.2 on a grid of 360 x 230 um.
Release 2.0 uses none of them. Each group holds two sg13g2_inv_1, two
sg13g2_nand2_1, two sg13g2_nor2_1, an sg13g2_a21oi_1, an sg13g2_mux2_1, an
sg13g2_buf_2 and an sg13g2_sdfrbpq_1, in one row, with three sg13g2_tielo
cells that hold every input low. The outputs are open, and the scan flop's
clock and reset are tied low as well, so a change that uses it must connect
them. The instances are named ``spare_LINE_COLUMN_N`` (the tie cells
``_tieN``), and their places are fixed. The table below gives the groups by
region, with the lower-left corner of each group's first tie cell.

=====================================  ======  ===========================  ====================
Region                                 Groups  x (um)                       y (um)
=====================================  ======  ===========================  ====================
Centre, between the strips             16      1,753, 2,113, 2,473, 2,833   234, 465, 696, 926
Channel of the west strip (bank 0)     8       313, 673, 1,033, 1,393       465, 696
Channel of the east strip (bank 1)     8       3,193, 3,553, 3,913, 4,273   465, 696
=====================================  ======  ===========================  ====================

No row of the core lies farther than 323 um from a group. The spare cells and
their tie cells are counted apart from the design's cells. The project's own
checks tell a used spare cell from an unused one by its connections, count
unused spare flops apart from the clock gating share and the chains, and
allow them no clock. Where a wire of another net runs over a pin of a spare
cell, a change that needs that pin must route the net again.

4 Clocks and resets
===================

``clk`` (125 MHz) and ``hclk`` (50 MHz) are asynchronous and need no phase
relation. The clock tree inside the block starts at each clock pin. The table
below gives its insertion delay as the Liberty views give it, at a sharp edge
on the clock pin (rising edge).

=======  ======  =============  ============
Clock    Corner  Shortest (ns)  Longest (ns)
=======  ======  =============  ============
clk      slow    0.720          2.366
clk      fast    0.383          1.090
hclk     slow    1.662          1.743
hclk     fast    0.714          0.740
=======  ======  =============  ============

The shortest ``clk`` paths are those of the SRAM clock pins, which the tree
is built to clock 1.6 ns ahead of most registers at the slow corner. The SRAM
read-data registers and the parity and half-select registers of edge 9 are
built to be clocked 0.8 ns ahead of the other registers, so that the SRAM
read and the transport of its data to the merge each have 8.8 ns. The other
registers lie near the longest figure. The chip's tree should balance the block's clock pins against
this insertion delay, which is how the port budgets in section 5 were signed
off.

``rst_n`` may be asserted and released at any time, and its release is
synchronized inside the block. ``ahb_hresetn`` must be released in step with
``hclk``, as AHB-Lite requires, because it resets the AHB slave directly. Each
reset may be applied alone, and the effect is given in the block
specification (section 5).

5 Port timing
=============

The port budgets are those of the 100 MHz block, because the delays of the
neighbours outside the block do not shrink with the period. The sign-off
checked every port against them, counted from the mean clock arrival at the
port registers. The Liberty views give the same windows at the block's pins,
counted from the edge at the clock pin. The table below gives them at sharp
edges and, for outputs, at the constraints' load of 20 fF, worst over each
group's pins. Available time is the period less the budget, and the margin is
the available time less the setup or clock-to-output time at the pin.

=========  ======  ======  ==========  =========  ====================  =========  ===========
Ports      Corner  Budget  Setup (ns)  Hold (ns)  Clock to output (ns)  Available  Margin (ns)
                   (ns)                                                 (ns)
=========  ======  ======  ==========  =========  ====================  =========  ===========
rx_*       slow    4.5     -1.052      1.776      .                     3.5        4.552
rx_*       fast    4.5     -0.535      0.845      .                     3.5        4.035
tg_*       slow    5.0     -0.688      1.782      .                     3.0        3.688
tg_*       fast    5.0     -0.359      0.830      .                     3.0        3.359
ahb_* in   slow    11.0    2.427       1.357      .                     9.0        6.573
ahb_* in   fast    11.0    0.976       0.577      .                     9.0        8.024
rc_*       slow    4.0     .           .          2.850 to 3.218        4.0        0.782
rc_*       fast    4.0     .           .          1.272 to 1.421        4.0        2.579
ahb_* out  slow    11.0    .           .          2.683 to 6.992        9.0        2.008
ahb_* out  fast    11.0    .           .          1.132 to 2.857        9.0        6.143
=========  ======  ======  ==========  =========  ====================  =========  ===========

At 8 ns the range-compression outputs have 4.0 ns, where release 1.3 needed
up to 3.090 ns at the slow corner. Budgets scaled with the period would have
given input delays of 3.6 and 4.0 ns and an output delay of 3.2 ns, which the
neighbours cannot meet.

Note that the hold times at the pins can be positive. They are met when the
chip's tree clocks the block's pins early by the insertion delay of section 4,
as balancing does. A chip that clocks the pins in step with its own registers
must instead hold the inputs for those times after the edge. The slowest
output is ``ahb_hrdata``, whose read multiplexer lies between the registers and
the pins.

6 Test
======

``scan_mode`` and ``scan_en`` must be held low in functional operation. In
test mode the eight chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted
at up to 25 MHz. The table below gives the chains of the routed block.

=======  =====  ============================
Chains   Clock  Flops
=======  =====  ============================
0 to 5   clk    745, 745, 745, 745, 744, 744
6, 7     hclk   558, 558
=======  =====  ============================

The 5,584 scan flops are every flop of the design. The 32 spare scan flops
are on no chain. The longest chain holds 745 flops, 6.7% over the mean, so a
full load takes as many shift cycles. No chain mixes clocks, so no lockup
latch is needed, and every chain ends on a flop with a reset. Clock gates pass the clock while ``scan_en`` is high.
With ``scan_mode`` high, ``rst_n`` reaches every compute flop directly.

Each chain was shifted in simulation through the routed netlist (``make
check-scan``). No ATPG was run, and no fault coverage is given. The SRAMs'
BIST ports are tied off inside the block, so the memories are tested through
the functional path only.

7 Power
=======

The specification measures standard-cell power. The table below gives the
three figures of release 2.0 at the typical corner (1.20 V, 25 C), each from
the activity of one testbench run at 8 ns on the routed netlist with the
parasitics of the SPEF view (``make power``). The activity is zero-delay, so
glitches are not counted. The SRAMs are given on their own line, from the
same runs.

==============  ==================  ==============  ==================  ===================
Load            Testbench run       Standard cells  Share of full load  SRAMs (8, estimate)
==============  ==================  ==============  ==================  ===================
Full load       ``test=workload``   23.63 mW        100%                1.170 mW
Partial load    ``test=partial``    7.13 mW         30.2%               0.289 mW
Idle            ``test=idle``       2.94 mW         12.5%               0.008 mW
==============  ==================  ==============  ==================  ===================

The limits are 25.4 mW at full load, and 40% (partial load) and 15% (idle)
of the full load. Release 1.3 gave 19.66, 5.71 and 1.93 mW at 10 ns. The
sign-off command's own power figure of the full load is 24.62 mW, 4% above
that of ``make power``.

The SRAM figures are estimates. They rest on the power tables of the SRAM's
typical Liberty view, not on a simulation of the array. Power at the slow and
fast corners was not computed.

8 Latency to range compression
==============================

The first bin of every line leaves exactly 12 clk cycles (96 ns at 8 ns)
after the cycle in which the accepted strobe is at ``tg_pri_strobe``. Range
compression can arm its window at that offset.
