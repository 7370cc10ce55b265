Clock tree power
================

1 Design and settings
---------------------

The layout of run route_5 gave an idle power of 4.353 mW, 16.9% of the full
load of 25.760 mW, against the specification's limit of 15%. Power here is
standard-cell power at the typical corner from ``make power`` on the hand-off
netlist with its SPEF, macros excluded. Run route_6 is the same netlist
(TAPS = 7, 5,951 flops, 134 clock gates) taken again from synthesis to the
GDS and views with the two changes of section 4.

2 Where the idle power went
---------------------------

The table below splits the idle figure of route_5 by the groups of the power
report. The Clock group (3.19 mW) was taken apart by instance
(``report_power -instances`` on the idle activity).

=========================================== ========= ==========
Part                                        Cells     Idle (mW)
=========================================== ========= ==========
clk tree ahead of its 85 clock gates        302       2.506
hclk tree ahead of its 49 clock gates       51        0.323
Branches behind the clock gates             1,336     0.186
Clock gates                                 134       0.176
Flops (Sequential group)                    5,951     0.913
Other logic (Combinational group)                     0.253
=========================================== ========= ==========

The part of the tree ahead of the clock gates runs in every cycle and took
two thirds of the idle power. Its largest cells were these:

.. code-block:: text

         Internal     Switching       Leakage         Total
    1.5695532e-05 3.7223883e-05 1.3853876e-09 5.2920801e-05 clkbuf_5_1_0_clk
    1.5457526e-05 3.0225556e-05 1.3853876e-09 4.5684468e-05 clkbuf_4_1_0_clk
    1.5234114e-05 2.3656319e-05 1.3853876e-09 3.8891820e-05 clkbuf_7_16__f_clk

3 Cause
-------

The clk tree of route_5 held 1,253 buffers and inverters in up to 15 levels.
On estimated wires the clock reached the SRAM clock pins after 0.89 ns, the
first clock gate 0.75 ns before the last register, and the last register
after 1.69 ns.

Each cell of the clk tree ahead of the clock gates was sorted by what it
drives. The table below gives the result for route_5 and route_6 (idle
activity, typical corner).

======================================= ============== ============== ============= =============
Role                                    Cells route_5  Cells route_6  mW route_5    mW route_6
======================================= ============== ============== ============= =============
Branch (several loads, one a buffer)    39             38             0.926         0.690
Chain (a single buffer as load)         167            43             0.841         0.121
Leaf to clock gates                     63             20             0.441         0.235
Leaf to flops and SRAMs                 33             42             0.298         0.209
======================================= ============== ============== ============= =============

Two causes show in route_5:

* The SRAM clock lead was set as a latency of -0.8 ns on the SRAM clock pins
  and built as skew. Built that way, the tree served the 85 clock gates with
  63 leaf buffers, most of them with one gate each, and 167 single-load
  buffers held each gate back until its gated branch ended with the others.
  The lead itself did not lengthen the tree: without it, on the same
  placement, the registers came at 1.54 to 1.77 ns, set by the branches
  behind the gates.

* The builder picked its cells from the whole library, and they were far
  larger than their loads. clkbuf_leaf_18_clk, a sg13g2_buf_8, drove one
  clock gate (6.6 fF, 29 ps of slew) and was driven by another buf_8 with
  that one load. clkbuf_leaf_0_clk, a sg13g2_buf_16, drove the clock pins of
  two SRAMs (52 fF, 43 ps). The part ahead of the gates held 37 cells of the
  16x size and 103 of the 8x size.

Repair did not size the tree up: the tree built again on the placed database
of route_5, before repair, had the same cells as the final tree. Trees built
on that database alone, priced with every clock toggling at the slow corner
on estimated wires, confirmed both causes:

========================================================= ========== ============ =============
Tree                                                      Cells      Ahead of     Whole tree
                                                          ahead of   gates (mW)   (mW)
                                                          gates
========================================================= ========== ============ =============
Lead as skew, whole library (route_5)                     353        2.24         not priced
No lead, whole library                                    118        1.26         not priced
Lead as an insertion delay, whole library                 94         1.27         3.36
Lead as an insertion delay, buffers up to sg13g2_buf_8    166        1.15         3.15
========================================================= ========== ============ =============

4 Fix
-----

The SRAM clock lead is now an insertion delay of 0.8 ns on ``A_CLK``
(``max_clock_tree_path`` and ``min_clock_tree_path``) in the flow's copy of
the slow SRAM view, written by ``flow/sram_view.py``. The builder balances
the SRAM clock pins as if that delay lay behind them, like the branch behind
a clock gate, and builds the tree without per-sink latencies. The latency on
the SRAM pins is gone, and so is the tree builder's option that built it as
skew. Timing does not count the insertion delay, and slacks and arrivals on
the routed layout were the same with and without it. A timing model written
from that copy, however, gave the block's shortest clk tree path as 1.55 ns in
place of 0.83 ns, so the reports and the hand-off views read a slow copy
without the delay.

The tree is built of buffers up to sg13g2_buf_8 (``-buf_list`` in
``CTS_ARGS``). Without the 16x cells the tree ahead of the gates took 9% less
power and the whole tree 6% less, for more, smaller cells.

5 Results
---------

The table below compares the power of the two layouts (``make power``).

========== =========== ============ ========= ============= ==========
Run        Full load   Partial      Idle      Partial share Idle share
========== =========== ============ ========= ============= ==========
route_5    25.760 mW   8.892 mW     4.353 mW  34.5%         16.9%
route_6    24.760 mW   7.592 mW     2.933 mW  30.7%         11.8%
========== =========== ============ ========= ============= ==========

The Clock group of the power report fell from 3.19 to 1.77 mW in the idle run
and from 5.77 to 4.76 mW at full load. The full load gains less, because the
branches behind the gates are now built of buffers, mostly sg13g2_buf_8 and
sg13g2_buf_4, where route_5 used inverters. Flops and other logic are
unchanged (0.910 and 0.252 mW idle).

The table below gives the clock tree. Arrivals are at the slow corner on the
routed layout, with extracted wires and 5% derates.

=========================================== ====================== ======================
Figure                                      route_5                route_6
=========================================== ====================== ======================
Clock tree cells, clk and hclk              1,253 and 436          1,033 and 335
Cells ahead of the gates, clk and hclk      302 and 51             143 and 23
Of these in clk: 16x, 8x, 4x, 2x, 1x        37, 103, 53, 15, 94    0, 49, 19, 25, 50
Deepest level, clk and hclk                 15 and 11              11 and 8
clk register arrival                        1.571 to 1.687 ns      1.773 to 2.115 ns
hclk register arrival                       1.342 to 1.420 ns      1.511 to 1.606 ns
SRAM clock pin arrival                      0.796 to 0.844 ns      1.015 to 1.101 ns
SRAM lead over its pin registers, slow      0.800 to 0.868 ns      0.819 to 0.952 ns
SRAM lead over its pin registers, fast      not recorded           0.343 to 0.393 ns
Idle power ahead of the gates, clk, hclk    2.506 and 0.323 mW     1.255 and 0.149 mW
Hold cells, tree and routing                52 and 109             47 and 26
=========================================== ====================== ======================

Without per-sink tuning the builder balances the gated branches more
coarsely, so the clk registers spread over 342 ps in place of 116 ps, and the
insertion delay grew by 0.34 ns. The sign-off ``clocks`` check of route_6
passed 16 of 16 items: clock-pin slew at most 55.9 ps at the typical corner,
and port registers within 84 ps (clk) and 60 ps (hclk) of their mean arrival.

The table below gives the slacks of the sign-off run ``--only
slack,electrical``, which passed 42 of 42 slack items and 19 of 19
electrical items on route_6.

====== ====== ============== ============= ============== =============
Mode   Corner Setup route_5  Hold route_5  Setup route_6  Hold route_6
====== ====== ============== ============= ============== =============
func   slow   +1.223         +0.263        +1.141         +0.245
func   fast   +3.930         +0.092        +4.048         +0.070
shift  slow   +3.494         +0.263        +3.041         +0.245
shift  fast   +7.413         +0.092        +7.313         +0.070
====== ====== ============== ============= ============== =============

The worst setup path still ends at ``u_readout.mix_difference[15]``. The
worst hold is now from ``rx_tdata[18]`` to its input register at the fast
corner, where the tree reaches the north input registers later than the mean
that the input delays count from. ``make route-report`` read +1.419 ns setup
and +0.067 ns hold in the functional mode.

Detailed routing ended with no violation after its fifth pass, with 3,412,199
um of signal wire and 288,364 vias. At global routing no gcell edge is short
of tracks, and 23 edges stay one track over the reduced capacity, each with
free tracks. The layout holds 34,642 cells (655,356 um2, 53.4% with the
SRAMs), against 34,983 cells (658,792 um2, 53.5%) in route_5, counted the
same way from the final netlists.

6 Not run
---------

The full sign-off, DRC and LVS with the kit's decks, the clock-gating,
four-state and scan shift checks and an equivalence check of the routed
netlist were not run on route_6. The ``clocks`` check was not run on route_5.
The power of route_5 was run again with the testbench of route_6 and gave the
same three figures. Two make calls started together failed on the content
stamps (``mv: cannot stat 'build/stamps/synth.sha.new'``), and the failed
call was repeated alone.
