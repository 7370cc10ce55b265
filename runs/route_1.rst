First routed layout
===================

1 Design and settings
---------------------

The netlist at TAPS = 7 has 26,628 cells, 5,951 of them flops and 134 of them
clock gates. It was taken from placement through scan stitching, the clock
tree, routing on Metal2 to Metal5, fill and the GDS merge, and then written
out as the hand-off views in ``build/final``. The outline stays at the size
that the floorplan derives from the netlist (core 4,551.36 x 1,137.78 um).

2 Scan chains
-------------

The flops are stitched after the first global placement. Chains 0 to 6 take
the clk flops in horizontal bands of equal count, from the north edge down,
and each band is visited in passes east and back, so that every chain starts
and ends at the west pins. Chain 7 takes the hclk flops. No chain ends on a
synchronizer's first stage. The chain lengths below are those of the
floorplan check on the placed DEF.

======= ======= =========================
Chain   Clock   Flops
======= ======= =========================
0 to 5  clk     677 each
6       clk     677 (676 at TAPS = 6)
7       hclk    1,212
======= ======= =========================

3 Clock tree
------------

The first tree (run cts_1) was built without the SRAM clock pins, and a
script then joined each SRAM to the tap of the tree that came nearest to
0.8 ns ahead of its pin registers. The tree offered no such tap near most
SRAMs, so the leads came out far apart:

.. code-block:: text

   clock_finish: u_strip0.g_beam\[0\].u_sram.u_macro  tap clk                registers 1.853 ns, SRAM 0.988 ns, lead 0.865 ns
   clock_finish: u_strip0.g_beam\[3\].u_sram.u_macro  tap clknet_leaf_5_clk  registers 2.177 ns, SRAM 1.910 ns, lead 0.268 ns
   clock_finish: u_strip1.g_beam\[3\].u_sram.u_macro  tap clknet_5_21_0_clk  registers 2.403 ns, SRAM 2.360 ns, lead 0.043 ns

The SRAM clock pins now keep their place in the tree, with a clock latency of
-0.8 ns set on each before the tree is built. The tree builder builds that
latency as skew and removes it from the constraints (run cts_2). Every SRAM
then came 0.80 to 0.84 ns ahead of its pin registers at the slow corner. The
clock gates are moved to the median of their registers before the tree.

The same run showed a setup miss of 8.97 ns from ``scan_mode`` to
``ahb_hrdata[0]``. The layout constraints had left ``scan_mode`` free, and a
clk input delay then reached the AHB read data through the bypass of the
fabric-side reset synchronizer. No sign-off mode has that path, since
``scan_mode`` is constant in both. The layout constraints now keep
``scan_mode`` at its functional value and leave only ``scan_en`` free.

4 Timing after the tree
-----------------------

The figures below come from ``make tree-report`` (run route_1), one corner a
session, on estimated wires, with the sign-off constraints of each mode. The
tree repair added 84 hold cells.

====== ====== ========= ========= ========= =========
Mode   Corner Setup WNS Setup TNS Hold WNS  Hold ends
====== ====== ========= ========= ========= =========
func   slow   +1.154    0.000     +0.214    0 failing
func   fast   +3.089    0.000     +0.058    0 failing
shift  slow   +1.915    0.000     +0.215    0 failing
shift  fast   +6.379    0.000     +0.058    0 failing
====== ====== ========= ========= ========= =========

The table below gives the hold at the SRAM inputs after the tree, with the
lead of each SRAM clock pin over the mean clock arrival at its input
registers.

============================ ========== ========== ========== ==========
SRAM                         Lead slow  Hold slow  Lead fast  Hold fast
============================ ========== ========== ========== ==========
u_strip0.g_beam[0]           0.813      +0.792     0.340      +0.398
u_strip0.g_beam[1]           0.831      +0.437     0.352      +0.174
u_strip0.g_beam[2]           0.802      +1.121     0.332      +0.576
u_strip0.g_beam[3]           0.810      +0.394     0.337      +0.155
u_strip1.g_beam[0]           0.904      +0.214     0.398      +0.104
u_strip1.g_beam[1]           0.878      +0.983     0.397      +0.451
u_strip1.g_beam[2]           0.891      +0.465     0.383      +0.235
u_strip1.g_beam[3]           0.877      +1.233     0.377      +0.622
============================ ========== ========== ========== ==========

5 Routing
---------

Global routing was judged first. With the capacity reduced by 0.65 on
Metal2, 0.50 on Metal3 and 0.15 above, 12 gcell edges stayed over the
reduced capacity, at the mouths of the strip channels and in the centre.
Metal2 at 0.60 and Metal3 at 0.40 left one edge over it by one track, with
free tracks under it, and no edge short of tracks:

.. code-block:: text

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (1958.4, 374.4) (1987.2, 403.2) um: 95% of what detailed routing can fill
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Global routing repair added 51 hold cells and two antenna diodes. Detailed
routing ended with no violation after its third pass, and its antenna repair
left no violation (340 bridges and 23 diodes).

======================== =================
Figure                   Value
======================== =================
Signal wire              3,346,268 um
Vias                     287,012
Router violations        0
Antenna violations       0
Cells without fill       34,991
Hold cells (tree, route) 84 + 51
Clock tree cells         1,468
Cell and SRAM area       2,770,909 um2
Utilization              53.5%
======================== =================

6 Timing after routing
----------------------

The figures below come from ``make route-report`` on extracted wires. The
sign-off run (``--only slack,electrical``) on the same layout passed both
checks, with 42 of 42 slack items and 19 of 19 electrical items.

====== ====== ========= ========= ========== ==========
Mode   Corner Setup WNS Hold WNS  Sign-off   Sign-off
                                  setup      hold
====== ====== ========= ========= ========== ==========
func   slow   +1.654    +0.207    +1.365     +0.218
func   fast   +3.890    +0.073    +3.901     +0.085
shift  slow   +2.323    +0.207    +2.028     +0.218
shift  fast   +6.813    +0.073    +6.928     +0.085
====== ====== ========= ========= ========== ==========

Sign-off's worst hold at both corners is an SRAM data input of
``u_strip1.g_beam[0]``, whose clock pin it reads 0.72 ns ahead of the
launching register at the slow corner:

.. code-block:: text

   2.0177 ^ u_strip1.g_beam[0].write_data[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   1.2975 ^ u_strip1.g_beam[0].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   0.2178   slack (MET)

7 A misread extraction
----------------------

The first timing of the routed layout extracted the wires without handing
them to the timer, and read 154 SRAM inputs failing hold by up to 0.11 ns.
A trial run (route_2) therefore asked for 0.9 ns of lead and gave the SRAM
clock pins 0.25 ns more hold uncertainty in the layout constraints. It
raised the worst SRAM input hold to +0.825 ns (slow) and +0.325 ns (fast)
for 97 more hold cells. Sign-off then read the first layout as passing, and
the report script now reads the extraction back through its SPEF, after
which it agrees with sign-off to 12 ps in hold. The trial was not kept.

8 Not run
---------

DRC and LVS with the kit's decks, the full sign-off, the scan shift
simulation, the power runs and the equivalence check of the routed netlist
were not run on this layout.
