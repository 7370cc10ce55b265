First placement
===============

1 Design and settings
---------------------

The first full RTL was synthesized flat with registers kept as written, and
placed through detailed placement on the floorplan of the plan. Flops were
replaced by scan flops after the floorplan, with each scan input holding its
own flop's output until the chains are stitched. The functional constraints
hold scan off; the layout constraints leave ``scan_en`` and ``scan_mode``
free, so that ``scan_en`` gets a buffer tree.

2 Cell counts
-------------

The counts per unit below come from a second synthesis that keeps the units
as modules. The flat netlist that the layout uses has 24,307 cells, 5,578 of
them flops. Flops include those of the wrappers inside each unit.

=========================== ========== =========== ========== ===========
Unit                        Plan flops Flops       Plan cells Cells
=========================== ========== =========== ========== ===========
Gate and filter             1,500      1,431       13,000     13,847
Writer                      500        500         2,500      839
Strips (two)                1,150      1,152       2,500      1,562
Readout                     450        757         5,000      5,074
Control, crossing, AHB      2,300      1,736       8,000      3,231
Top, reset synchronizer     100        2           2,000      64
Total                       6,000      5,578       33,000     24,617
=========================== ========== =========== ========== ===========

The total is 25% under the plan's 33,000 cells and under the requirement's
32,000, mostly in control, crossing and AHB (3,231 cells against 8,000) and
in the writer (839 against 2,500). The 130 clock gates are counted in their
units. The hold cells that the plan carries for
the SRAM inputs come only after the clock tree.

3 Outline
---------

The outline follows from the netlist's area at 52% utilization and a 4:1
core, rounded to whole rows (3.78 um) and sites (0.48 um).

=================================== ================
Quantity                            Value
=================================== ================
Cells of the netlist                455,496 um2
Scan flops over plain flops         80,966 um2
Eight SRAMs (784.48 x 336.46 um)    2,111,569 um2
Core, 298 rows                      4,505.76 x 1,126.44 um
Die, 10.08 um margin                4,526.16 x 1,148.49 um
Utilization at the floorplan        52.17%
Channel between SRAM rows           453.5 um
Centre between the strips           1,287.8 um
=================================== ================

After placement repair the cells take 588,116 um2 and the utilization is
53.19%, within the floorplan check's 2 points of 52%.

4 Timing after placement
------------------------

Setup is met in both modes with ideal clocks (run place_2). The worst
functional paths are the SRAM reads into the read-data registers, then the
products of the readout and of the filter:

.. code-block:: text

   u_strip0.g_beam[2].u_sram.u_macro | u_strip0.g_beam[2].read_data[14]$_DFF_PP0_ | 1.06
   u_readout.product_i[31]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.33    8.18    1.15 (MET)
   u_fd_filter.product_i[0][27]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.32    8.16    1.16 (MET)
   u_ahb_regs.data_addr[7]$_DFF_PN0_ | ahb_hrdata[15] (output port clocked by hclk) | 2.54
   u_cfg_cdc.transfer[492]$_DFF_P_ | u_rx_gate.gate_valid$_DFF_PP0_ | 4.18

================ ========= ======== ================== ================
Mode             WNS (ns)  TNS (ns) Hold WNS (ns)      Hold ends
================ ========= ======== ================== ================
func             +1.056    0.000    -0.374             44
shift            +3.975    0.000    -0.374             44
================ ========= ======== ================== ================

All 44 hold misses are SRAM inputs (43 on ``A_DIN``, 1 on ``A_BM``), which
need up to 1.06 ns of hold at the slow corner. They are left for the clock
tree, where the SRAM clock pins are taken off the tree ahead of their pin
registers. That offset also adds to the read paths above.

5 SRAM read data limit
----------------------

In run place_1 every SRAM read-data pin failed its capacitance limit, and
repair left them as they were:

.. code-block:: text

   max capacitance

   Pin                                    Limit     Cap   Slack
   ------------------------------------------------------------
   u_strip0.g_beam[0].u_sram.u_macro/A_DOUT[4]    0.00    0.11   -0.11 (VIOLATED)
   u_strip0.g_beam[2].u_sram.u_macro/A_DOUT[5]    0.00    0.10   -0.10 (VIOLATED)

The SRAM views set ``max_capacitance : "6.4e-14"`` on ``A_DOUT``, in pF,
while their load tables end at 0.064 pF. The limit is a unit slip, and no
wire meets it. The read-data nets carried up to 0.11 pF. The flow now reads
copies of the three SRAM views, made by the Makefile in the build folder,
with the limit set to 0.064 pF.

=============================== ============ ============
Figure                          place_1      place_2
=============================== ============ ============
A_DOUT pins over the limit used 512          0
Functional setup WNS            +0.935 ns    +1.056 ns
Hold ends before the tree       46           44
Cell area                       588,980 um2  588,116 um2
=============================== ============ ============

Sign-off reads the SRAM views of the kit, so it still sees the broken limit
on every ``A_DOUT`` pin.

6 Constraint checks
-------------------

The early sign-off run on the global placement first failed in ``sdc`` and
``exceptions``:

.. code-block:: text

   fail read/func: constraints/crossings.sdc:34: instance 'u_cfg_cdc.snapshot\[*' not found
   fail paths: 2 of 14 exceptions match no path in any mode

The escaped bracket in that query matched in the layout tool but not in the
sign-off timer. The query now names ``u_cfg_cdc.snapshot*``, which also takes
in the snapshot acknowledge, whose only path to hclk is into a synchronizer
first stage that carries the same bound. The next early run passed ``sdc``
(23 of 23), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3). That run
used a stand-in design description in the build folder, since the project's
own was not yet written.

Two changes of the RTL renamed registers that the crossing bounds name. The
transfer register went from ``xfer_cfg`` to ``transfer``, which synthesis
reported as matching nothing, and the synchronizer first stage went from
``meta`` to ``first_stage``, which stopped the placement check:

.. code-block:: text

   FAIL: constraint matches nothing: get_pins u_cfg_cdc.u_sync_*.meta*/D

The constraints follow the new names.

7 Not run
---------

Scan stitching, the clock tree, routing and everything after it were not run.
The full sign-off run was not made.
