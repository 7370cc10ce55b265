.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

================================
MACKAY-EMU integration notes
================================

1 Views
=======

The block is delivered as one hard macro, ``mackay_emu``, of release 1.3.
``make release-1.3`` builds every view of it from the repository into
``build/eco/final/``, and ``make views`` those of release 1.2 into
``build/final/``; none is committed. The figures in these notes are read from
the views of release 1.3 (run signoff_7, ``runs/eco_2.rst``, and the release run
release_4, which built the same files) by
``scripts/view_figures.py``, which writes them to ``view_figures.txt`` beside
the views, and equal those of release 1.2 (run signoff_6) where no release
is named. The table below lists the views.

=====================  ==========================================  =================================
View                   File                                        Content
=====================  ==========================================  =================================
Layout                 ``mackay_emu.gds``                          routed block with the SRAM layouts
Abstract               ``mackay_emu.lef``                          outline, pins, obstructions
Timing, slow corner    ``mackay_emu_slow.lib``                     1.08 V, 125 C, functional mode
Timing, fast corner    ``mackay_emu_fast.lib``                     1.32 V, -40 C, functional mode
Netlist                ``mackay_emu.v``                            routed netlist with scan
Parasitics             ``mackay_emu.spef``                         extracted from the routed block
Constraints            ``mackay_emu_func.sdc``,                    both modes, clocks propagated
                       ``mackay_emu_shift.sdc``
Scan chains            ``mackay_emu.scan_chains.txt``              order of every chain
Spare cells used       ``mackay_emu.spares_used.txt``              release 1.3: the spare cells that
                                                                   are design cells, with their roles
=====================  ==========================================  =================================

Release 1.3 changes one rule at ``rc_tdata``: a bin whose present beams are
all blanked carries the blank marker, 0x8000_8000, where release 1.2 sent
zero (interface datasheet, section 3). Nothing else at the ports changes. It
is a change in the metal layers alone, made on the routed layout of release
1.2 with 12 of its spare cells (``runs/eco_2.rst``), so its outline, pins,
LEF, supply grid and cell placement are those of release 1.2. Its netlist,
DEF, GDS, SPEF, chain order and timing views are its own. The timing views
differ from those of release 1.2 by at most 7 ps, at the ``rc_*`` outputs
and the longest clock path. The masks that change are Via1, Metal2, Via2 and
Metal3, and Metal1 by the landing pads of the Via1 cuts at the pins of the
changed cells. Every layer from Via3 up is that of release 1.2.

Each Liberty view is written in a session with only its own corner loaded, so
the fast view carries fast delays throughout. The constraints behind them have
no driving cell, which the model would otherwise count into every arc. They
carry the maximum transition of 1.0 ns on every net, so the views' tables end
at an input transition of 1.0 ns, and the chip must drive the block's inputs
within that bound. Release 1.2 is laid out anew, but its outline, pins and
supply straps are those of releases 1.0 and 1.1, so it drops into the same
place in the chip's floorplan. Its timing views and netlist differ from
theirs.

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
* The timing views hold no power data. Power is given in section 6.
* The SPEF is one extraction, with the kit's one set of extraction rules for
  both corners.
* The GDS holds no metal fill and no seal ring. The kit's density rules were
  not run on the block.

2 Outline, pins and supplies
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
of them. The grid is given in the table below, as read from the routed layout.

=========  ==========  ========  ==========  =====================================
Layer      Width (um)  Pitch     Direction   Extent
=========  ==========  ========  ==========  =====================================
TopMetal1  5.0         75.6 um   vertical    whole block, VDD and VSS alternating
                                             (60 VDD, 61 VSS)
Metal5     4.0         20.0 um   horizontal  over each SRAM, down to its Metal4
                                             supply pins
Metal1     0.44        7.56 um   horizontal  standard-cell rails on every row
=========  ==========  ========  ==========  =====================================

The static IR-drop limit of 2% per rail holds for the block's own grid, fed on
its TopMetal1 straps, and the block drops 0.03% (0.32 mV). The chip's grid down to those
straps adds its own drop, so the chip must budget the two together.

The standard-cell area carries 32 groups of spare cells for a later change in
the metal layers alone, on a grid of 360 x 230 um. Each group holds two
sg13g2_inv_1, two sg13g2_nand2_1, two sg13g2_nor2_1, an sg13g2_a21oi_1, an
sg13g2_mux2_1, an sg13g2_buf_2 and an sg13g2_sdfrbpq_1, in one row, with three
sg13g2_tielo cells that hold every input low. The outputs are open, and the
scan flop's clock and reset are tied low as well, so a change that uses it
must connect them. The instances are named ``spare_LINE_COLUMN_N`` (the tie
cells ``_tieN``), and their places are fixed. The table below gives the
groups by region, with the lower-left corner of each group's first tie cell.

=====================================  ======  ===========================  ====================
Region                                 Groups  x (um)                       y (um)
=====================================  ======  ===========================  ====================
Centre, between the strips             16      1,753, 2,113, 2,473, 2,833   234, 465, 696, 926
Channel of the west strip (bank 0)     8       313, 673, 1,033, 1,393       465, 696
Channel of the east strip (bank 1)     8       3,193, 3,553, 3,913, 4,273   465, 696
=====================================  ======  ===========================  ====================

No row of the core lies farther than 323 um from a group. The spare cells and
their tie cells are counted apart from the design's cells. Sign-off asked for
no allowance for them: its structure, electrical, equivalence and LVS checks
pass with them as they stand. The project's own checks tell a used spare cell
from an unused one by its connections, count unused spare flops apart from
the clock gating share and the chains, and allow them no clock.

Release 1.3 uses 12 spare cells, listed in ``mackay_emu.spares_used.txt``,
and leaves 308. The table below gives them by region.

=====================================  ======================================  ====
Region                                 Used in release 1.3                     Left
=====================================  ======================================  ====
Centre, between the strips             group 1_4: 2 gates and the flop;        150
                                       group 0_4: 5 gates and the flop;
                                       group 0_5: the mux2
Channel of the west strip (bank 0)     group 1_3: the buf_2 and the flop       78
Channel of the east strip (bank 1)     none                                    80
=====================================  ======================================  ====

Of the spare flops, 29 are left: every group's but those of groups 1_4, 1_3
and 0_4. In release 1.2, Metal2 wires of other nets ran over 25 pins of spare
cells, and the router found no access to two of them, the outputs of
spare_1_4_0 and spare_1_4_9. Release 1.3 routed the net over spare_1_4_9
again. A later change that needs such a pin must route the net over it again
as well.

3 Clocks and resets
===================

``clk`` (100 MHz) and ``hclk`` (50 MHz) are asynchronous and need no phase
relation. The clock tree inside the block starts at each clock pin. The table
below gives its insertion delay as the Liberty views give it, at a sharp edge
on the clock pin (rising edge).

=======  ======  ================  ================
Clock    Corner  Shortest (ns)     Longest (ns)
=======  ======  ================  ================
clk      slow    1.229             2.260
clk      fast    0.542             0.968
hclk     slow    1.657             1.777
hclk     fast    0.749             0.795
=======  ======  ================  ================

The shortest ``clk`` paths are those of the SRAM clock pins, which are taken
off the tree ahead of their pin registers. The registers themselves lie near
the longest figure. The tree of release 1.2 aims at 0.2 ns of slew at the
register clock pins with smaller buffers, so its insertion delay is about
0.35 ns longer than that of release 1.1 at the slow corner. The chip's tree should
balance the block's clock pins against this insertion delay, which is how the
port budgets in section 4 were signed off.

``rst_n`` may be asserted and released at any time, and its release is
synchronized inside the block. ``ahb_hresetn`` must be released in step with
``hclk``, as AHB-Lite requires, because it resets the AHB slave directly. Each
reset may be applied alone; the effect is given in the block specification
(section 5).

4 Port timing
=============

The sign-off checked every port against the specification's budgets, counted
from the mean clock arrival at the port registers. The Liberty views give the
same windows at the block's pins, counted from the edge at the clock pin. The
table below gives them at sharp edges and, for outputs, at the constraints'
load of 20 fF, worst over each group's pins. Available time is the period less
the budget, and the margin is the available time less the setup or
clock-to-output time at the pin.

=========  ======  ======  =========  =========  ============  =========  ========
Ports      Corner  Budget  Setup      Hold       Clock to      Available  Margin
                   (ns)    (ns)       (ns)       output (ns)   (ns)       (ns)
=========  ======  ======  =========  =========  ============  =========  ========
rx_*       slow    4.5     -0.926     1.782      .             5.5        6.426
rx_*       fast    4.5     -0.410     0.769      .             5.5        5.910
tg_*       slow    5.0     -0.842     1.417      .             5.0        5.842
tg_*       fast    5.0     -0.370     0.571      .             5.0        5.370
ahb_* in   slow    11.0    0.771      1.447      .             9.0        8.229
ahb_* in   fast    11.0    0.259      0.630      .             9.0        8.741
rc_*       slow    4.0     .          .          2.649-3.090   6.0        2.910
rc_*       fast    4.0     .          .          1.127-1.301   6.0        4.699
ahb_* out  slow    11.0    .          .          2.876-5.628   9.0        3.372
ahb_* out  fast    11.0    .          .          1.261-2.380   9.0        6.620
=========  ======  ======  =========  =========  ============  =========  ========

Against release 1.1 the registers are clocked later after the clock pin, so
setup at the input pins falls, hold rises and the outputs leave later. The
``rc_*`` rows are those of release 1.3, whose outputs 15 and 31 drive one more
gate than in release 1.2 (3.083 and 1.300 ns at the slow and fast corners).
Every window stays within its budget.

Note that the hold times at the pins are positive. They are met when the
chip's tree clocks the block's pins early by the insertion delay of section 3,
as balancing does. A chip that clocks the pins in step with its own registers
must instead hold the inputs for those times after the edge. The slowest
output is ``ahb_hrdata``, whose read multiplexer lies between the registers and
the pins.

5 Test
======

``scan_mode`` and ``scan_en`` must be held low in functional operation. In
test mode the eight chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted
at up to 25 MHz. The table below gives the chains of the routed block.

=======  =====  =================================
Chains   Clock  Flops
=======  =====  =================================
0        clk    745
1, 2     clk    744 each
3 to 5   clk    745 each (744 in release 1.2)
6, 7     hclk   558 each
=======  =====  =================================

The 5,584 scan flops are every flop of the design, the three spare flops
that release 1.3 uses among them, one in each of chains 3, 4 and 5. The 29
unused spare scan flops are on no chain. The longest chain holds 745 flops,
6.7% over the mean, so a full load takes 745 shift cycles. No chain
mixes clocks, so no lockup latch is needed, and every chain ends on a flop with
a reset. Clock gates pass the clock while ``scan_en`` is high. With
``scan_mode`` high, ``rst_n`` reaches every compute flop directly.

Each chain was shifted in simulation through the routed netlist (``make
check-scan``). No ATPG was run, and no fault coverage is given.
The SRAMs' BIST ports are tied off inside the block, so the memories are
tested through the functional path only.

6 Power
=======

The specification measures standard-cell power. The table below gives the
three figures of release 1.3 at the typical corner (1.20 V, 25 C), each
from the activity of one testbench run on the routed netlist with the
parasitics of the SPEF view (``make power``). The activity is zero-delay, so
glitches are not counted. The SRAMs are given on their own line, from the
same runs.

==============  ========================  ==============  ===============  =============
Load            Testbench run             Standard cells  Share of full    SRAMs (8)
                                                          load             (estimate)
==============  ========================  ==============  ===============  =============
Full load       ``test=workload``         19.66 mW        100%             1.240 mW
Partial load    ``test=partial``          5.71 mW         29.1%            0.308 mW
Idle            ``test=idle``             1.93 mW         9.8%             0.007 mW
==============  ========================  ==============  ===============  =============

Release 1.2 gives 19.66, 5.70 and 1.91 mW. Release 1.3 takes 0.01 mW more at
partial load and 0.02 mW more in idle, which was not split by cell. Full load is 12.9% under the 22.56
mW of releases 1.0 and 1.1. In release 1.2's idle, 0.92 of the 1.91 mW goes to the clock tree buffers, whose trunk ahead of the clock
gates runs in every cycle, 0.62 mW to the flops that idle still clocks (the
synchronizers, the receiver's input registers, the readout's tags while gap
lines stream, the status copy), 0.19 mW to the clock gates' own clock pins and
0.19 mW to the rest.

The SRAM figures are estimates. They rest on the power tables of the SRAM's
typical Liberty view, not on a simulation of the array. Power at the slow and
fast corners was not computed.

7 Latency to range compression
==============================

The first bin of every line leaves exactly 12 clk cycles after the cycle in which
the accepted strobe is at ``tg_pri_strobe``. Range compression can arm its window
at that offset.
