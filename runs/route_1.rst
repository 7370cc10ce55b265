First routed layouts
====================

1 Design and settings
---------------------

The netlist at TAPS = 7 was taken from placement through scan stitching, the
clock tree, routing on Metal2 to Metal5, fill and the GDS merge, and then
written out as the hand-off views in ``build/final``. The RTL changed
between runs, so the runs below used netlists of 26,628 cells (route_1 and
route_2), 26,821 cells (route_3 and route_4) and 26,793 cells (route_5),
each with 5,951 flops and 134 clock gates. The outline stays at the size that
the floorplan derives from the netlist (core 4,551.36 x 1,137.78 um).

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
0 to 6  clk     677 each
7       hclk    1,212
======= ======= =========================

``scan_en`` reaches its 6,085 pins (5,951 flops and 134 clock gates) through
a buffer tree of 1,269 nets with at most 8 loads each.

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

The figures below are those of run route_5, from ``make tree-report``: one
corner a session, estimated wires, the sign-off constraints of each mode.
The repair after the tree added 52 hold cells. No end fails in either mode.

====== ====== ========= ========= =========
Mode   Corner Setup WNS Setup TNS Hold WNS
====== ====== ========= ========= =========
func   slow   +1.487    0.000     +0.186
func   fast   +3.409    0.000     +0.101
shift  slow   +3.067    0.000     +0.187
shift  fast   +6.890    0.000     +0.101
====== ====== ========= ========= =========

The table below gives the hold at the SRAM inputs after the tree, with the
lead of each SRAM clock pin over the mean clock arrival at its input
registers.

============================ ========== ========== ========== ==========
SRAM                         Lead slow  Hold slow  Lead fast  Hold fast
============================ ========== ========== ========== ==========
u_strip0.g_beam[0]           0.808      +1.358     0.371      +0.681
u_strip0.g_beam[1]           0.802      +0.599     0.411      +0.314
u_strip0.g_beam[2]           0.796      +1.216     0.361      +0.607
u_strip0.g_beam[3]           0.791      +0.731     0.376      +0.349
u_strip1.g_beam[0]           0.805      +0.186     0.363      +0.103
u_strip1.g_beam[1]           0.799      +1.035     0.329      +0.428
u_strip1.g_beam[2]           0.811      +0.196     0.365      +0.101
u_strip1.g_beam[3]           0.797      +0.826     0.349      +0.389
============================ ========== ========== ========== ==========

5 Routing
---------

Global routing was judged first. With the capacity reduced by 0.65 on
Metal2, 0.50 on Metal3 and 0.15 above, 12 gcell edges stayed over the
reduced capacity, at the mouths of the strip channels and in the centre.
With Metal2 at 0.60 and Metal3 at 0.40, no edge is short of tracks. In
route_5, five edges stay one track over the reduced capacity, each with
free tracks under its full capacity, and the fullest gcells, at (2448, 720)
um in the centre, reach 95% of what detailed routing can fill.

The repair at global routing added 109 hold cells and five antenna diodes.
Detailed routing ended with no violation after its sixth pass, and its
antenna repair left no violation. The table below gives the routed figures
of route_5.

======================== =================
Figure                   Value
======================== =================
Signal wire              3,395,206 um
Vias                     289,224
Router violations        0
Antenna violations       0
Cells without fill       35,007 with the SRAMs
Hold cells (tree, route) 52 + 109
Clock tree cells         1,689
Cell area                658,880 um2
Utilization              53.5%
======================== =================

6 SRAM read-data load
---------------------

Sign-off holds the SRAM read-data pins to the end of their load tables,
0.064 pF, as ``signoff/mackay_emu.toml`` lists them. Run route_3 failed it
on one pin, which repair had left within 0.064 pF on estimated wires:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_strip0.g_beam[3].u_sram.u_macro/A_DOUT[10] 64.35 fF (at most 64)

The flow's copies of the SRAM views now set the limit at 0.058 pF. Run
route_4 then passed, and so did route_5.

7 Timing after routing
----------------------

The figures below are those of route_5 from ``make route-report`` on
extracted wires, beside those of the sign-off run (``--only
slack,electrical``) on the same layout. The sign-off run passed 42 of 42
slack items and 19 of 19 electrical items.

====== ====== ========= ========= ========== ==========
Mode   Corner Setup WNS Hold WNS  Sign-off   Sign-off
                                  setup      hold
====== ====== ========= ========= ========== ==========
func   slow   +1.464    +0.210    +1.223     +0.263
func   fast   +3.851    +0.096    +3.930     +0.092
shift  slow   +3.593    +0.210    +3.494     +0.263
shift  fast   +7.340    +0.096    +7.413     +0.092
====== ====== ========= ========= ========== ==========

Sign-off's worst setup path at the slow corner ends at
``u_readout.mix_difference[15]``. Its worst hold is an SRAM data input of
``u_strip1.g_beam[0]`` at the slow corner (+0.263 ns), and a configuration
register at the fast corner (+0.092 ns), with the same SRAM next at
+0.097 ns. In route_4 the worst setup path (+0.951 ns) was the recovery of
a read-data register, at the end of a reset tree of single-drive buffers in
a chain from the reset synchronizer.

8 A misread extraction
----------------------

The first timing of the routed layout extracted the wires without handing
them to the timer, and read 154 SRAM inputs failing hold by up to 0.11 ns.
A trial run (route_2) therefore asked for 0.9 ns of lead and gave the SRAM
clock pins 0.25 ns more hold uncertainty in the layout constraints. It
raised the worst SRAM input hold to +0.825 ns (slow) and +0.325 ns (fast)
for 97 more hold cells. Sign-off then read the first layout as passing, and
the report script now reads the extraction back through its SPEF, after
which it agrees with sign-off to 12 ps in hold. The trial was not kept.

9 Run times
-----------

On 8 threads the flow from placement to the final report took 49 s in
route_5, of which the tree and its repair took 28 s and detailed routing
15 s. From synthesis to the GDS, the views and the picture took 2 to 3
minutes. Each sign-off run of slack and electrical checks took 2.6 to 2.9
minutes.

10 Not run
----------

DRC and LVS with the kit's decks, the full sign-off, the scan shift
simulation, the power runs and an equivalence check of the routed netlist
were not run on these layouts. The equivalence check of the placed netlist
(``make equiv``) of route_3 and route_4 ended without an answer after its
budget of 1,800 s, with 256 compare points in arithmetic cones of about
4,100 gates each left undecided. On the netlist of route_5 it passed in
10 s, and so did the same check on the netlists after the floorplan (scan
flops, no chains) and after the first global placement (chains stitched).
