.. ============================================================================
.. wide_swath.rst : closure of the wide-swath derivative and release 2.1
.. ============================================================================

Closure of the wide-swath derivative
====================================

1 Starting point
----------------

Release 3.0 adds MACKAY-EMU-W (``mackay_emu_wide``), which holds 4,096 bins
per beam and PRI in eight 2048 x 64 SRAMs and runs ``clk`` at 10 ns, beside
the 125 MHz grade (``mackay_emu``), built from one tree. Both blocks share the
RTL but for a package and an SRAM wrapper each (``rtl/grade/``,
``rtl/wide/``), and the top module's name, which the derivative's design file
selects. Synthesis of the derivative gave 24,446 cells, 5,654 of them flops,
and 459,759 um2 of standard cells; the grade gave 24,397 cells and 454,891
um2, 129 cells more than release 2.0 for the filter's registers written as
packed vectors (design review H19).

2 Outline
---------

The outline was sized at 52% utilization for 651,870 um2 of cells and taps,
the routed figure of release 2.0, whose logic the derivative shares, and
3,933,069 um2 of SRAM: 8,817,190 um2 of core. The core is 579 rows (2,188.62
um) by 8,393 sites (4,028.64 um), the die 4,048.80 x 2,208.78 um (8,942,908
um2 against the limit of 9,060,000).

=============================  ============  ============
Floorplan                      Grade         Derivative
=============================  ============  ============
Die (um)                       4,586.64 x    4,048.80 x
                               1,163.61      2,208.78
Strip, two SRAMs and halos     1,608.96 um   1,608.96 um
Channel between SRAM rows      470.53 um     935.22 um
Centre between the strips      1,348.56 um   810.72 um
=============================  ============  ============

The strips keep the grade's arrangement: bank 0 of the four beams west, bank 1
east, each a 2 x 2 of SRAMs with their pins facing the channel between its
rows. With the die area fixed, the channel height sets the width of the
centre that the 256 transport nets cross from the read-data registers to the
merge operands. The grade's channel would give a centre of about 1,900 um; a
channel of 935 um narrows it to 811 um, which shortens each transport net by
about 0.5 mm on average: about 128 mm of wire, 22 pF, or about 0.8 mW at the
activity of random data at 10 ns against the full-load limit of 20.30 mW. It
also brings the farthest SRAM clock pin nearer to ``clk``. The pins are the
grade's, on the same edges, in the same order and at the same pitch, each
edge's group centred on its edge (``make wide-pins``). The first routed layout
(wide_1) gave the committed floorplan (``make floorplan-def``).

3 Stage budgets and leads
-------------------------

The budgets of both blocks stand in the specification's pipeline table. The
derivative's SRAM reads in 9.0 ns at the slow corner at the smallest slew and
load, about 9.5 ns derated, which with 0.33 ns of setup and 0.3 ns of
uncertainty a 10 ns cycle cannot hold from one clock arrival. Its leads were
set from its own budget rather than release 2.0's 1.6 and 0.8 ns:

* SRAM clock pins 0.8 ns ahead of the registers (``SRAM_CLOCK_LEAD``), for
  hold at the SRAM inputs, whose data and mask pins need about 1.05 ns at the
  slow corner;
* read-data registers and the two edge-9 select registers 0.4 ns ahead
  (``READ_CLOCK_LEAD``), so the SRAM leads them by 0.4 ns, the read gets
  10.4 ns less the uncertainty, and so does the transport.

Release 2.0's leads would have put the registers near 2.7 to 3.1 ns of
insertion on the larger die; with these they sit near 2.0 to 2.2 ns.

4 Clock trees
-------------

Both trees keep leaves of at most eight sinks aimed at 0.2 ns of slew,
buffers from sg13g2_buf_1 to buf_8 and a buf_16 root, and each clock gate at
the median of its registers. The skew bound went from 0.2 to 0.1 ns: the
trees of both blocks had spread to 169 and 222 ps, and the 5% derate on the
part of each clock path that launch and capture do not share then asked for
a hold cell on hundreds of short paths (runs grade_1 and wide_1 to grade_2
and wide_2).

The clock's own branch of the grade (the review counted 122 registers at 4 to
11 levels, 1.13 to 2.87 ns) holds 95 clock-gate pins and 27 flops. The flops
lie within 0.11 ns at 10 to 11 levels. They wait for the SRAM clock pins and
the read-data registers, which lead by 1.6 and 0.8 ns and stand up to 2.7 mm
from ``clk``, so the tree builder pads the centre's flops with series leaf
buffers to about 2.7 ns. The derivative's smaller leads let its registers sit
near 2.0 to 2.2 ns on a larger die, at 8 to 9 levels for its free flops.
Insertion and spread per gated branch at the slow corner are in section 7.

5 Reset trees
-------------

In release 2.0 repair grew the reset trees on estimated wires: the compute
reset reached its clear pins through 2 to 20 buffers below the scan mux, and
the worst shift path, to ``u_readout.rc_tdata[29]``, took 5.83 ns through
twenty repeaters. Both resets are now built after global placement
(``flow/reset_tree.tcl``): the placer's repeaters on them are removed, the
clear pins are grouped by location in eights, and each level of buffers
stands at the centres of the clusters below it, five levels for the compute
reset (565, 71, 9, 2 and 1 buffers in the derivative) and four for the fabric
reset, with repeaters on hops over 600 um. Each buffer is sized for 0.2 ns of
slew at the slow corner, the scan mux is an sg13g2_mux2_2 beside the compute
root, and the trees are held from repair. Recovery and removal in both modes
at the slow and fast corners are in section 7.

6 Runs
------

The table gives every layout of either block. Setup and hold are sign-off's
slack and electrical groups on each routed layout (worst over modes and
corners); hold cells are the routed ``hold*`` cells.

========  ==================================================  =========  =========  ==========  ========  =================
Run       Change                                              Setup      Hold       Hold cells  Util.     Transition
========  ==================================================  =========  =========  ==========  ========  =================
grade_1   RTL of 3.0, flow of release 2.0 in the two-block    +0.380     +0.038     523         53.00%    pass
          tree
wide_1    first layout: outline, pins, leads 0.8 and 0.4 ns   +0.188     +0.000     601         51.88%    pass
grade_2   skew bound 0.1 ns                                   +0.355     +0.063     295         53.09%    pass
wide_2    skew bound 0.1 ns                                   +0.318     +0.055     265         52.02%    4 pins, to 1.010
grade_3   reset trees; repair of the routed layout held to    +0.443     +0.039     183         53.21%    4 pins, to 0.911
          85% of the bound
wide_3    as grade_3                                          +0.275     +0.027     116         51.93%    pass
grade_4   repair of the routed layout as before, slew repair  +0.256     +0.063     250         53.19%    pass
          20% under the bound
wide_4    as grade_4                                          +0.189     +0.043     405         52.01%    2 pins, to 1.021
grade_5   hold repair margin 0.05 ns, layout transitions      +0.372     +0.042     151         53.44%    1 pin, 0.866
          85% of the bound
wide_5    as grade_5                                          +0.092     +0.049     366         52.13%    pass
grade_6   wires cut at 500 um before global routing           +0.248     +0.079     170         53.34%    8 pins, to 0.829
wide_6    as grade_6 (1,076 buffers)                          +0.082     +0.067     295         52.03%    pass
grade_7   slew repair 10% under; ECO of slew on OpenROAD's    +0.445     +0.060     150         53.23%    4 pins, to 0.849
          extraction, repaired on the layout tool's timing
wide_7    as grade_7                                          +0.268     +0.011     99          51.93%    pass
grade_8   ECO upsizing or buffering each driver that          +0.445     +0.060     150         53.23%    pass
          OpenROAD's timer reads within 5% of the bound
wide_8    as grade_8                                          +0.268     +0.011     99          51.93%    pass
wide_9    the ECO keeps to the cells barred from use: a       +0.268     +0.011     99          51.93%    pass
          buf_8 after a read-data flop in place of sdfrbpq_2
          (signoff_11)
grade_9   reset trees' buffers joined to the supplies at      +0.452     +0.062     174         53.24%    pass
          once (signoff_12, release 2.1)
wide_10   as grade_9 (signoff_12, release 3.0)                +0.268     +0.017     99          51.93%    pass
========  ==================================================  =========  =========  ==========  ========  =================

What failed on the way, and why:

* Hold cells followed the clock tree's balance more than any setting: over
  the runs of the same netlist they went from 99 to 601. At a hold margin of
  0.1 ns, repair at global routing buffered hundreds of endpoints that already
  met hold (run wide_4: 5 endpoints short by 12 ps, 225 cells inserted). The
  margin is 0.05 ns, which the flow's last hold figure met within 5 to 20 ps
  of sign-off's.
* Sign-off read slews over the bound on nets that the flow's repair of the
  routed layout left well within it. On the same parasitics, the layout
  tool's timer read 0.20 ns where sign-off's read 0.85 ns at a mux select
  driven by an sg13g2_inv_2 across 1 mm. Tightening the bound for the repair
  (grade_3, grade_5), a wider slew margin (grade_4) and cutting wires at 500
  um (grade_6) each moved the misses elsewhere. The routed layout is now
  extracted and timed in OpenROAD as sign-off reads it, and each driver within
  5% of the bound is upsized, or followed by a buf_8 where no larger cell of
  its kind may be used, as an ECO on the routed database
  (``tools/route_repair.tcl``, ``flow/extract_wires.tcl``): 2 drivers in the
  grade, 1 in the derivative, after which neither showed a pin within 5% of
  the bound.
* A first top module took its name from a define. The sign-off command's
  mutant runs rename the top by its text, found none, and caught no mutant.
  The name is written out for each block.

* Run signoff_11 signed off grade_8 and wide_9, but CI's placed-design check
  then found the reset trees' new buffers without supply connections at
  global placement (later stages made them). Joining them at once moved the
  layouts, and signoff_12 signed off grade_9 and wide_10.

7 Full-load power of the derivative
-----------------------------------

The derivative's full load reads 21.28 mW against its limit of 20.30 mW
(``make power BLOCK=mackay_emu_wide`` on wide_10, with the SPEF view;
sign-off's own figure, 22.92 mW with 1.63 mW of SRAM, agrees). Per unit, on
the same activity, against the grade's energy per cycle held at 10 ns (its
8 ns figures times 0.8):

====================  ==========  ============  ===========
Unit                  Grade       Derivative    Difference
====================  ==========  ============  ===========
``u_fd_filter``       4.62 mW     5.47 mW       +0.85 mW
unnamed logic         7.25 mW     7.78 mW       +0.53 mW
clock tree            3.75 mW     3.99 mW       +0.24 mW
``u_bank_writer``     0.92 mW     1.10 mW       +0.18 mW
``u_readout``         1.10 mW     1.23 mW       +0.13 mW
====================  ==========  ============  ===========

The SRAM strips' figures hold the SRAMs and are left out. Three attempts, each
laid out anew and measured, did not lower the full load: clock leaves aimed
at 0.25 ns in place of 0.2 ns (power_1, 21.38 mW), slew repair with no margin
(power_2, 22.08 mW, its tree grew) and both (power_3, 21.38 mW). The excess
lies in the filter and the datapath at 10 ns on the derivative's workload run,
not in the clock tree or repair, and no change of the layout that was tried
reaches it. The miss stands in ``signoff/pending`` and the README; the best
layout, wide_10, is kept.

Release 3.1 found the cause in the clock tree's cells by a split of every
cell against release 1.3, and met the target with 20.18 mW (`Full-load power
of the wide-swath derivative`_).

8 Final figures
---------------

The whole sign-off run signoff_12 (``make -j2 signoff SIGNOFF_FLAGS=--record``)
gave SIGNOFF PASS for both blocks, 30 checks each, with DRC and LVS clean.
Worst paths (sign-off's timing reports):

====================  ==================================================  ==================================================
Path                  Grade, release 2.1                                  Derivative, release 3.0
====================  ==================================================  ==================================================
Setup, func, slow     +0.452 ns, ``u_strip0.g_beam[2].u_sram.u_macro``    +0.268 ns, ``u_strip1.g_beam[0].u_sram.u_macro``
                      ``/A_DOUT[5]`` to ``read_data[5]``                  ``/A_DOUT[55]`` to ``read_data[55]``
Hold, func, fast      +0.062 ns, ``scan_in[4]`` to                        +0.017 ns, ``rx_tuser[1]`` to
                      ``u_readout.mix_weight[2]/SCD``                     ``u_rx_gate.rx_beam[1]/D``
Setup, shift, slow    +2.550 ns, ``u_cfg_cdc.transfer[239]`` to           +3.998 ns, ``u_cfg_cdc.transfer[501]`` to
                      ``u_rx_gate.g_beam[1].seen_beam``                   ``u_rx_gate.g_beam[3].seen_beam``
Worst transition      0.696 ns (bound 0.8 ns)                             0.49 ns at an SRAM input (bound 1.0 ns)
====================  ==================================================  ==================================================

``make read-stage`` on the same extraction: the read into the read-data
registers has +0.452 ns (grade) and +0.267 ns (derivative), the transport out
of them +0.834 and +0.927 ns, and hold at the SRAM inputs +0.419 and +0.085 ns
at the fast corner (+1.004 and +0.236 ns at the slow one).

``make clock-spread`` at the slow corner: the grade's 141 gated branches are
clocked from 1.97 to 3.02 ns, at most 0.80 ns within one branch (the branches
that hold read-data registers clocked ahead); the derivative's from 1.56 to
2.44 ns, at most 0.41 ns within one. The clock's own branch reaches its 122
sinks at 1.24 to 2.94 ns (grade) and 1.18 to 2.36 ns (derivative), 4 to 11 and
4 to 9 levels.

``make reset-report`` (recovery and removal of the reset trees, ns):

==========  ======  =================================  =================================
Mode        Corner  Grade: compute, fabric             Derivative: compute, fabric
==========  ======  =================================  =================================
func        slow    recovery +3.45, +5.64;             recovery +6.48, +6.39;
                    removal +2.20, +1.86               removal +1.49, +1.28
func        fast    recovery +6.04, +7.34;             recovery +8.39, +7.62;
                    removal +0.79, +0.67               removal +0.56, +0.46
shift       slow    recovery +5.28, +26.64             recovery +7.33, +27.39
shift       fast    recovery +6.91, +28.34             recovery +8.90, +28.62
==========  ======  =================================  =================================

The compute reset reaches its 4,466 (grade) and 4,518 (derivative) clear pins
through 6 to 8 and 5 to 8 buffers; shift mode times no removal on it, as
``rst_n`` bypasses the synchronizer there. Other figures of both blocks stand
in the README's table.

.. _Full-load power of the wide-swath derivative: wide_power.rst
