.. ============================================================================
.. eco_1.rst : ECO of release 1.1, maximum transition
.. ============================================================================

ECO of release 1.1
==================

1 Cause
-------

The constraints of release 1.0 set no maximum transition, so the only bound
on an edge was the Liberty default of 2.5 ns. Timed against 1.0 ns, a tenth of
the clk period, on the sign-off extraction of release 1.0 at the slow corner
in the functional mode with scan left free, 1,189 pins were over the bound.
The worst was 1.70 ns, on the output of ``_25752_`` into ``rebuffer8511``.
The write-data registers of the SRAMs of beams 2 and 3 in both strips took
edges of up to 1.57 ns at their inputs, and on the worst clk setup path the
a22oi_1 ``_25909_`` drove 118 fF with a 1.53 ns edge. Slow edges cost
short-circuit current in the gates that they drive and widen the window in
which coupling can upset a net.

2 Fix
-----

The bound is set in ``eco/transition.sdc``, which the constraints of both
modes (``eco/func.sdc``, ``eco/shift.sdc``) and of the ECO
(``eco/layout.sdc``) read after those of release 1.0. Release 1.0's RTL,
constraints and scripts are unchanged, and ``make`` still rebuilds its
database.

The ECO (``eco/eco.tcl``, run by ``make eco``) works on a copy of the routed
database of release 1.0 with the sign-off command's extraction of that layout
(``make eco-start``), at the slow and fast corners together. It takes the fill
out, locks every cell where it stands, repairs the nets over the bound with a
tenth of each limit in hand, legalizes the new cells, removes the wires of the
nets whose pins changed and routes them again, and places fill again. The
flow then finishes the database and writes its DEF, netlist and GDS in a
variant of its own, and ``make release-1.1`` writes the views.

A first trial left the start cells free. It resized 304 of them and added 417
buffers, and 40 of the resized cells moved, since no free site lay beside
them. Giving those cells back their size and place and repairing again still moved
start cells in every round (16, 11 and 10 in rounds two to four), so the ECO
locks every start cell and repairs by buffers alone, which it sizes.
The repair then added 675 buffers and left no pin over the bound on its own
estimate.

3 Changes
---------

The sign-off command's frozen check compared the ECO's layout with the DEF of
release 1.0 and counted these changes (run signoff_5).

=================  ======
Figure             Count
=================  ======
Cells added        675
Cells resized      0
Cells moved        0
Cells removed      0
Nets rerouted      1,474
=================  ======

The added cells are 398 sg13g2_buf_1 and 277 sg13g2_buf_2, named
``load_slew`` with a number. The ECO removed the wires of 1,349 nets, those
whose pins changed, and the routers rerouted 125 more around them. The
incremental global route had left a few gcell edges over capacity and
cleared them by rerouting nearby nets. The router's antenna repair added one
antenna diode (26 to 27 in the DEF), which the frozen check does not count
as a cell. The check held the ports, pins, pin order, outline, logic, clock
tree and placement of release 1.0 (7 of 7 items).

4 Before and after
------------------

The table below compares the sign-off figures of release 1.0 (run release_1)
with those of release 1.1 (run signoff_5), both from the sign-off command's
own extraction.

==================================  ===============  ===============
Figure                              Release 1.0      Release 1.1
==================================  ===============  ===============
Pins over 1.0 ns, slow corner       1,189            0
Worst transition, slow corner       1.70 ns          0.939 ns
Setup slack, func, slow             +1.179 ns        +1.128 ns
Setup slack, func, fast             +3.868 ns        +3.818 ns
Hold slack, func, slow              +0.308 ns        +0.309 ns
Hold slack, func, fast              +0.064 ns        +0.064 ns
Setup slack, shift, slow            +2.922 ns        +2.919 ns
Clock skew, clk                     0.338 ns         0.339 ns
Cells placed                        31,993           32,669
Cell area                           608,985 um2      614,392 um2
Utilization                         52.19%           52.30%
Wire length                         3,200,331 um     3,206,802 um
Vias                                264,468          268,182
Workload power (sign-off)           23.73 mW         23.77 mW
Static IR drop                      0.028%           0.028%
Idle and partial share (own check)  13.4%, 31.8%     13.4%, 31.9%
==================================  ===============  ===============

The worst clk setup slack fell by 51 ps (section 5). The ECO's
own timing after routing, on an extraction with the flow's rules, read a setup
slack of +1.424 ns and a fast hold slack of +0.095 ns. The sign-off figures
above stand.

5 Timing paths and transitions
------------------------------

The worst clk setup path of release 1.1 starts at a read-data register of
the SRAM of beam 1 in strip 1. Its output net was under the bound in release
1.0 but within the 10% that the repair keeps in hand, so the ECO put a buf_1
(``load_slew10872``) on the branch to the readout. The worst slack fell by
51 ps, from +1.179 ns on a path of the readout's delay line in release 1.0 to
+1.128 ns on this path, which now carries the buffer's delay. The full path, with its clock tree parts, and the worst hold and
shift paths are quoted in ``runs/signoff_5.rst``:

.. code-block:: text

   Startpoint: u_strip1.g_beam[1].read_data[56]$_DFF_PP0_
   Endpoint: u_readout.mix_difference[15]$_DFF_PP0_
        2  169.2074    0.4570    0.7082    2.7386 v u_strip1.g_beam[1].read_data[56]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        1  121.7366    0.6308    0.7313    3.4699 v load_slew10872/X (sg13g2_buf_1)
        1   50.2858    0.7213    0.8707    4.3406 ^ _25398_/Y (sg13g2_a22oi_1)
                                           1.1282   slack (MET)

The worst transitions before the ECO, timed by the ECO on the sign-off
extraction of release 1.0 at the slow corner (``build/eco/reports``):

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   rebuffer8511/A                          1.00    1.70   -0.70 (VIOLATED)
   _25752_/Y                               1.00    1.70   -0.70 (VIOLATED)
   rebuffer3481/A                          1.00    1.61   -0.61 (VIOLATED)
   rebuffer3480/X                          1.00    1.58   -0.58 (VIOLATED)
   u_strip0.g_beam[2].write_data[61]$_DFF_PP0_/D    1.00    1.57   -0.57 (VIOLATED)
   u_strip1.g_beam[2].write_data[61]$_DFF_PP0_/D    1.00    1.57   -0.57 (VIOLATED)

After the ECO, the sign-off transition report of run signoff_5 gives the pin
with the least slack against its limit at the slow corner:

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   load_slew11378/A                        1.000000    0.938699    0.061301 (MET)

At the fast corner the least slack lies on an SRAM data input, against the
SRAM's own limit of 0.38 ns (0.139 ns, 0.241 ns to spare).

6 Not checked
-------------

The ECO's repair times the new nets on estimated wires and keeps 10% of each
limit in hand. The sign-off extraction put the worst pin at 0.939 ns, 61 ps
under the bound. The kit's extra DRC rules and its density rules were not
run, as for release 1.0.
