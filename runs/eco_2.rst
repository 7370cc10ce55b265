.. ============================================================================
.. eco_2.rst : ECO of release 1.3, blank marker on spare cells
.. ============================================================================

ECO of release 1.3
==================

1 Change
--------

Release 1.3 sends a bin whose present beams are all blanked as the blank
marker, 0x8000_8000 with ``rc_tuser`` high, and keeps zero for a bin that no
beam covers (block specification, section 3.5, rules 3 and 4). The RTL and
testbench of release 1.2 stay on main. The change is ``eco/rtl.patch`` to a
copy of the RTL and ``eco/tb.patch`` to copies of the model and testbench,
and it is made in metal on the routed database of release 1.2 (commit
f4b8914) by ``eco/eco.tcl``, with the mapping in ``eco/connections.tcl``.

The patch adds three registers, ``u_readout.stage_blank[9..11]``, on the
gated clock of the readout's control flags. The flag is set at edge 9 for a
valid bin that has a present beam and no usable one, and follows the bin to
the output register. There it selects the marker, which differs from zero in
bits 15 and 31 only. The output register's clock enable gains the blanked
bin and a term that reloads after the marker. That term reads both sign bits
of the port, because the ``rc_tuser`` and ``rc_tvalid`` wires of release
1.2 run on Metal4 and Metal5, which the ECO keeps.

2 Mapping onto spare cells
--------------------------

The logic was mapped by hand onto the spare groups nearest the readout's
control flags (group 1_4, at 1,759 x 465 um), its output register (group 0_4,
at 1,759 x 234 um and group 0_5 at 2,119 x 234 um) and the nearest further
flop (group 1_3, at 1,399 x 465 um). Group 1_4 holds the only spare flop
beside the control flags and group 0_4 the only one beside the output
register, so the middle register sits 360 um west, near the busy clock's
westmost leaf. The table below gives each cell used, with the distance from
each input's driver and to its farthest load (Manhattan, um).

=============  ==========  ====================================  =====================================
Instance       Cell        Function                              Distances (um)
=============  ==========  ====================================  =====================================
spare_1_4_2    nand2_1     stage_valid[8] and stage_gap[9] next  inputs 86 and 38, output 4
spare_1_4_4    nor2_1      stage_blank[9] next state             inputs 4 and 62, output 13
spare_1_4_9    sdfrbpq_1   register stage_blank[9]               data 13, clock 154, output 360
spare_1_3_9    sdfrbpq_1   register stage_blank[10]              data 360, clock 130, output 114
spare_1_3_8    buf_2       stage_blank[10] to the output stage   input 2, output 593
spare_0_4_9    sdfrbpq_1   register stage_blank[11]              data 593, clock 38, output 47
spare_0_4_8    buf_2       stage_blank[11] to bit 31             input 2, output 355
spare_0_4_7    mux2_1      rc_tdata[15] next state               inputs 161, 7 and 183, output 157
spare_0_5_7    mux2_1      rc_tdata[31] next state               inputs 185, 355 and 313, output 219
spare_0_4_6    a21oi_1     marker shown or blanked bin           inputs 159, 272 and 10, output 8
spare_0_4_2    nand2_1     enable, combined with merged          inputs 94 and 8, output 3
spare_0_4_0    inv_1       enable, to the enable gate's input    input 3, output 118
=============  ==========  ====================================  =====================================

The two long wires (593 and 355 um) are driven by the spare buf_2 of their
group. The enable reaches the existing o21ai of the enable gate's input on
its B1 pin, so the net on the gate itself, which runs on Metal4 and Metal5,
is not touched. The two and2 cells that fed bits 15 and 31 stay in place
with their outputs open. 12 of the 320 spare cells are used, 10 of them in
the centre region and 2 in the channel of the west strip. 308 are left, 150
in the centre, 78 in the west channel and 80 in the east channel, with 29
flops among them (``doc/integration.rst``, section 2).

Each new register joins its gated clock at a leaf of the readout's busy gate
that has at most seven sinks, and sign-off reads 52 to 104 ps of slew at
their clock pins at the typical corner (section 6). Resets come from leaves
of the compute reset tree and the scan enable from leaves of its tree, each
at most 66 um away and left with at most seven loads.

==================  ======================  ======  ==================================================
Register            Clock leaf              Sinks   Chain place
==================  ======================  ======  ==================================================
stage_blank[9]      clknet_leaf_3__00633_   5 to 6  chain 4, between stage_gap[9] and stage_gap[8]
stage_blank[10]     clknet_leaf_0__00633_   5 to 6  chain 3, between stage_last[4] and sequencer_last
stage_blank[11]     clknet_leaf_6__00633_   3 to 4  chain 5, between result[4] and stage_gap[11]
==================  ======================  ======  ==================================================

Both chain neighbours of the first two registers are on the busy gate, as is
the following neighbour of the third. Chains 3, 4 and 5 grow from 744 to 745
flops, so the clk chains hold 745, 744, 744, 745, 745 and 745 flops. The ECO
writes the new order (``build/eco/scan_chains.txt``) and the cells used
(``build/eco/spares_used.txt``), which the hand-off views carry.

3 Routing and masks
-------------------

The pins of 31 nets of release 1.2 changed and 12 nets are new. One more net,
``u_readout.g_delay[8].held_weight[46]``, keeps its pins but was routed again,
since its Metal2 wire ran over the output pin of spare_1_4_9 and left that
pin no access point. Before routing, the ECO checks that every changed net
has a fanout of at most 8 and lies on Metal1 to Metal3 with Via1 and Via2
only, and that no cell was added, moved or resized. It then makes every other
signal net special for the routing run, which the router reads as fixed
metal, removes the wires of the 43 changed nets, routes them globally and in
detail on Metal2 and Metal3 alone, and makes the held nets regular again.
The router left no violation and the antenna check none. The DEF of the ECO
differs from that of release 1.2 in these 43 nets and in no other net or
component.

The frozen check of run signoff_7 holds every layer from Via3 up to TopMetal2,
with ports, pins, pin order, outline, placement and base layers. The masks
that change are Via1, Metal2, Via2 and Metal3, and Metal1 by the landing pads
of new and removed Via1 cuts at cell pins. No Metal1 wire was drawn.

4 Timing of the touched paths
-----------------------------

``make eco-paths`` reports the worst path through each changed net and the
clock pins on the changed clock nets, one corner a session, on the
extraction of each release's sign-off run (signoff_6 for release 1.2,
signoff_7 for release 1.3). The table below gives the nets with the least
margin. Slacks are in ns.

==================================  ===============  ===============  ===============  ===============
Net                                 Setup, slow,     Setup, slow,     Hold, fast,      Hold, fast,
                                    release 1.2      release 1.3      release 1.2      release 1.3
==================================  ===============  ===============  ===============  ===============
_18868_ (stage_gap[9] next)         +2.949           +2.680           +0.247           +0.294
stage_blank[9..11] chain            n/a              +7.547 worst     n/a              +0.205 worst
rc_tdata[15] Q (port and a21oi)     +4.847           +4.659           +0.110           +0.160
rc_tdata[31] Q (port and a21oi)     +4.852           +4.597           +0.109           +0.176
net5492 (not merged, mux selects)   +7.151           +6.597           +0.429           +0.577
enable of the output gate           n/a              +7.095           n/a              +0.476
result[4] (chain into stage 11)     +8.719           +8.665           +0.122           +0.128
stage_gap[8] (a NOR2 input more)    +7.466           +7.397           +0.113           +0.132
==================================  ===============  ===============  ===============  ===============

Before routing, the ECO's estimate on placement wires gave +2.79 ns of setup
at the slow corner on the stage_blank[9] data path and at least +0.13 ns of
hold at the fast corner on the new chain links, and 59 to 115 ps of clock-pin
slew at the typical corner (``build/eco/reports/``). The figures after
routing come from sign-off's extraction.

5 Clock spread and hold
-----------------------

``scripts/report_clock_spread.tcl`` traces each register's clock pin to its
gate and sums the arrivals by branch, on sign-off's slow extraction of
release 1.2. The registers of both clocks are clocked from 1.08 to 2.88 ns.
The tree builder balances each gate's branch as a whole. Gates whose
registers lie 4 buffer levels below them are clocked first, from 1.08 ns,
and gates that drive a register directly are clocked last, at 2.44 ns. A
gate's own delay adds 0.14 to 0.28 ns. The spread between gated branches is
the residue of that balancing: each buffer level below a gate adds 0.2 to
0.3 ns at this corner, and the branches of the 141 gates, from 0 to 4 levels
deep, cannot all be matched to within a level. The scan chains, stitched by place, link registers of
different branches, and hold repair fills those links, which is where the
routed hold cells of release 1.2 come from (769 against 130 in release 1.0).
Release 1.2's tree is aimed at 0.2 ns of slew with buffers up to the 4x size,
so each level is slower than in the tree of release 1.0 and the residue is
larger; this is reasoning from the two trees, not a measured split.

The three new registers hang on existing leaves of the busy gate and share
their arrival: at the slow corner 2.781 ns on leaf 0, 2.820 ns on leaf 3 and
2.748 ns on leaf 6. The 154 um branch to spare_1_4_9 delays leaf 3 and its
five other sinks by 0.069 ns at the slow corner and 0.023 ns at the fast
one, and the 130 um branch delays leaf 0 by 0.036 ns. Every new chain link and every path into the
delayed sinks keeps positive hold at both corners without a new cell: the
worst hold slack through a changed net is +0.128 ns at the fast corner, and
the block's worst is that of release 1.2 (section 6).

6 Sign-off
----------

Run signoff_7 ran ``signoff run signoff/mackay_emu_eco.toml`` on the views of
the ECO (``make release-1.3``). Its figures against those of release 1.2
(run signoff_6) are below.

=================================  ===============  ===============
Figure                             Release 1.2      Release 1.3
=================================  ===============  ===============
Checks passed                      31               30, and record (1)
Setup slack, slow corner           +1.504 ns        +1.504 ns
Hold slack, slow corner            +0.175 ns        +0.176 ns
Hold slack, fast corner            +0.076 ns        +0.075 ns
Shift mode, worst slack            +2.956 ns        +2.956 ns
Worst transition                   0.873 ns         0.873 ns
Clock-pin slew, typical corner     115.3 ps         115.3 ps, 52 to
                                                    104 ps at the
                                                    new registers
Full-load power (make power)       19.66 mW         19.66 mW
Idle and partial load              9.7%, 29.0%      9.8%, 29.1%
Clock gating (make check-gating)   99.4% of 5,581   99.4% of 5,584
Static IR drop                     0.03%            0.03% (0.32 mV)
DRC, LVS                           clean, pass      clean, pass
Frozen (layers, placement)         n/a              14 of 14
Cells added, removed, resized,     n/a              0, 0, 0, 0
moved
Nets rerouted                      n/a              43
=================================  ===============  ===============

(1) The record check failed on its first run, since ``runs/signoff.csv`` held
the figures of release 1.1 for this configuration. They were renewed with
``--record`` from the placement, slack, power, exceptions, size, routing and
constrained checks of the same layout (cell area 629,082 um2, setup +1.504
ns, sign-off power 20.87 mW against 20.85 mW for release 1.2, 11,292
excepted endpoints against 11,286, 24,311 synthesized cells).

The worst paths are those of release 1.2: setup from an SRAM read-data
register to ``mix_difference[15]``, hold at the fast corner on the chain link
from ``closing[22]`` to ``present`` of beam 0's bank writer, and the worst
transition on ``_24215_/B``. None of them passes through a changed net.

The equivalence check proves the ECO's netlist equal to the synthesized
patched RTL, and the rtl check to the patched RTL, pairing each spare flop
with its register by the name of its output net. The gate-level testbench
runs the patched bench on the ECO's netlist. ``make own-checks RELEASE=1.3``
passed: gating 99.4% of 5,584 flops with the three used spare flops counted
and 29 unused apart, no unknown control output in the RTL or the netlist,
the eight chains shift exactly 745, 744, 744, 745, 745, 745, 558 and 558
flops, and power as above. CI proves the ECO's netlist equal to the patched
RTL with the equivalence tool as well (``make equiv-eco``).

7 What failed on the way
------------------------

* The first RTL patch set the blanked flag without the valid flag. The gap
  flags of empty slots are low from reset until the first bin passes, so the
  marker appeared with ``rc_tvalid`` low before the first line after reset.
  The release 1.3 testbench caught it in every run. The flag now takes the
  valid flag, at the cost of a NAND2 in place of an inverter.
* The first mapping used spare_1_4_0 for the inverter. A Metal2 wire of
  another net runs over its output pin, and another over the output pin of
  spare_1_4_9, so the router found no access point for either. The mapping
  now uses a NAND2 and NOR2 of the group, and the net over the flop's output
  is routed again (section 3).
* The first enable term read ``rc_tuser`` and ``rc_tvalid``, whose wires use
  Metal4 and Metal5; the ECO's own check refused them.
* The held nets were first copied as special wires. The router then read
  every held via twice and flagged 281,900 cut shorts on held nets alone;
  making the nets special without a copy gave a clean run with the same
  routes.
* The first frozen list held Metal1. The sign-off command counts a Via1 cut
  on Metal1, where it lands, and found 22 changes there, all Via1 cuts at
  cell pins. Metal1 is listed as changed.
* The sign-off bench takes at most 12 runs, so the blank-marker steps run
  inside the patched gaps run, and alone as ``test=blank_marker`` outside
  sign-off.

8 Not checked
-------------

The density rules and the kit's extra DRC rules were not run, as for release
1.2. Power is at the typical corner only, with the SRAMs' share an estimate.
The two surviving mutants of release 1.2 survive in release 1.3 as well; the
testbench patch adds no run for them, since no port shows either.
