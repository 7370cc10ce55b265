.. ============================================================================
.. release_7.rst : release run of releases 2.1 and 3.1
.. ============================================================================

Releases 2.1 and 3.1
====================

1 Run
-----

Release 2.1 of the 125 MHz grade and release 3.1 of the wide-swath derivative
were run by ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 6c850ae, in a folder of its own. The run built both blocks' synthesis,
layouts, views and pictures from the committed files, ran the sign-off
command whole with the release bars on ``signoff/mackay_emu_125.toml`` and
``signoff/mackay_emu_wide.toml`` side by side, and then each block's own
checks. It ran from 06:15 to 07:38 (83 minutes) and exited 0.

The routed DEF of the grade was byte-identical to that of release 2.1 (runs
signoff_12 and release_6), and the routed DEF of the derivative to that of
the record run signoff_13 in the checkout (layout wide_11).

2 Results
---------

The clone's folder holds no locked files beside it, so the lock check had
nothing to compare there and was not applicable; ``signoff lock`` in the
checkout gave LOCK PASS (none of the 5 locked files missing or changed, no
pending rows).

======================  ==============================  ==============================
Sign-off                ``mackay_emu_125`` (grade)      ``mackay_emu_wide``
                                                        (derivative)
======================  ==============================  ==============================
Verdict                 SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
Not applicable          lock, rebuilt, levels, faults   lock, rebuilt, levels, faults
Frozen, record          4 of 4, 18 of 18                4 of 4, 18 of 18
DRC, LVS                clean 3 of 3, pass 10 of 10     clean 3 of 3, pass 10 of 10
======================  ==============================  ==============================

The own checks passed on both blocks. The run's log was lost when its
machine was replaced, so their figures are given here as the record run and
the run's summary held them, not as printed lines:

* grade: clock gating 99.4% of 5,584 flops (32 unused spare flops apart); no
  unknown control output in 892 clk and 357 hclk cycles at 8 ns, on the RTL
  and the netlist; 8 scan chains shift exactly 745 745 745 745 744 744 558
  558; full load 23.93 mW (at most 25.40), idle 13.5%, partial 30.8% of it;
  the activity of the power runs equal to release 3.0's.
* derivative: clock gating 99.4% of 5,654 flops (45 unused spare flops
  apart); no unknown control output in 893 clk and 447 hclk cycles at 10 ns,
  on the RTL and the netlist; 8 scan chains shift exactly 754 754 753 753 753
  753 567 567; full load 20.18 mW (at most 20.30), idle 11.0%, partial 29.9%
  of it; the activity of the power runs equal to release 3.0's (workload
  33,374 clk cycles, 29,045 samples, input toggle rate 0.436660).

3 Worst paths
-------------

The worst paths of the run, from the sign-off command's timing and electrical
reports at the slow corner (setup, shift, transition) and the fast corner
(hold):

=====================  ===============================================  ===============================================
Path                   Grade                                            Derivative
=====================  ===============================================  ===============================================
Setup, func, slow      +0.452 ns, SRAM ``A_DOUT[5]`` of                 +0.461 ns, SRAM ``A_DOUT[55]`` of
                       ``u_strip0.g_beam[2]`` to ``read_data[5]``       ``u_strip1.g_beam[0]`` to ``read_data[55]``
Hold, func, fast       +0.062 ns, ``scan_in[4]`` to                     +0.049 ns, ``rx_tuser[0]`` to
                       ``u_readout.mix_weight[2]/SCD``                  ``u_rx_gate.rx_beam[0]/D``
Setup, shift, slow     +2.550 ns, ``u_cfg_cdc.transfer[239]`` to        +3.723 ns, ``u_cfg_cdc.transfer[501]`` to
                       ``u_rx_gate.g_beam[1].seen_beam``                ``u_rx_gate.g_beam[3].seen_beam``
Worst transition       0.696 ns at ``_21765_/A2`` (bound 0.8)           0.897 ns at ``_22881_/B1`` (bound 1.0)
=====================  ===============================================  ===============================================

The derivative's worst transition rose from 0.49 ns in release 3.0 to
0.897 ns, on a logic input, within the bound of 1.0 ns; its hold at the fast
corner rose from +0.017 to +0.049 ns, and its clock pins see at most 115.2 ps
at the typical corner (150 ps allowed).

4 Reports on the derivative's layout
------------------------------------

On the extraction of signoff_13 (``make read-stage``, ``make clock-spread``,
``make reset-report`` with ``BLOCK=mackay_emu_wide``):

* Read stage: the read into the read-data registers has +0.459 ns of setup at
  the slow corner, the transport out of them +0.944 ns, and hold at the SRAM
  inputs +0.124 ns at the fast corner (+0.378 ns at the slow one).
* Clock spread at the slow corner: the 141 gated branches are clocked from
  1.59 to 2.67 ns, at most 0.43 ns within one branch; the clock's own branch
  reaches its 122 sinks at 1.18 to 2.34 ns, 4 to 9 levels.
* Reset trees, recovery and removal (ns):

==========  ======  =================================
Mode        Corner  Derivative: compute, fabric
==========  ======  =================================
func        slow    recovery +6.36, +6.19;
                    removal +1.60, +1.39
func        fast    recovery +8.37, +7.56;
                    removal +0.61, +0.50
shift       slow    recovery +7.31, +27.19
shift       fast    recovery +8.90, +28.56
==========  ======  =================================

The grade's reports are those of release 2.1 (closure record of the
derivative, section 8), whose layout is unchanged.

5 Status
--------

Release 2.1 of the grade stays signed off, with its routed DEF unchanged.
Release 3.1 of the derivative is signed off: SIGNOFF PASS, every own check
passed, and its full load of 20.18 mW meets the 20.30 mW of its
specification at 10 ns. ``signoff/pending`` holds no rows.

6 Repeat on a machine set up anew
---------------------------------

The machine of release_7 was replaced after the run, and its log went with
it. The release run was repeated as release_8: ``make -j2 signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 800a885, whose changes
over 6c850ae are records only, with an empty environment but for the paths of
the installed tools. It ran from 08:37 to 09:59 (83 minutes) and exited 0.
Its sign-off figures equal those of release_7 and signoff_13 (the record
check passed 18 of 18 on both blocks); the checkout of this machine holds no
earlier routed DEF, so no byte comparison was made in this run. ``signoff
lock`` in the checkout gave LOCK PASS with no pending rows. The sign-off
command and the own checks printed:

.. code-block:: text

   SIGNOFF PASS mackay_emu_125: 30 passed; not applicable: lock, rebuilt, levels, faults
   check_gating: PASS 99.4% of 5584 flops behind clock gates (target 90%, 32 unused spare flops apart) in build/mackay_emu_125/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 892 clk and 357 hclk cycles at 8.000 ns (rtl)
   check_xprop: PASS no unknown control output in 892 clk and 357 hclk cycles at 8.000 ns (build/mackay_emu_125/final/mackay_emu.v)
   check_scan: PASS 8 chains shift exactly their lengths (745 745 745 745 744 744 558 558), nothing unknown (build/mackay_emu_125/final/mackay_emu.v)
   activity: workload   17013 clk cycles   14701 samples accepted  0.436076 toggles per rx_tdata bit per cycle  (as release 3.0)
   activity: partial    16708 clk cycles    3600 samples accepted  0.111827 toggles per rx_tdata bit per cycle  (as release 3.0)
   activity: idle       17079 clk cycles   15001 samples accepted  0.439851 toggles per rx_tdata bit per cycle  (as release 3.0)
   check_power: PASS full load 23.93 mW (at most 25.40), idle 13.5%, partial 30.8% of it (parasitics build/mackay_emu_125/final/mackay_emu.spef)
   SIGNOFF PASS mackay_emu_wide: 30 passed; not applicable: lock, rebuilt, levels, faults
   check_gating: PASS 99.4% of 5654 flops behind clock gates (target 90%, 45 unused spare flops apart) in build/mackay_emu_wide/final/mackay_emu_wide.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles at 10.000 ns (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles at 10.000 ns (build/mackay_emu_wide/final/mackay_emu_wide.v)
   check_scan: PASS 8 chains shift exactly their lengths (754 754 753 753 753 753 567 567), nothing unknown (build/mackay_emu_wide/final/mackay_emu_wide.v)
   activity: workload   33374 clk cycles   29045 samples accepted  0.436660 toggles per rx_tdata bit per cycle  (as release 3.0)
   activity: partial    31022 clk cycles    6674 samples accepted  0.109632 toggles per rx_tdata bit per cycle  (as release 3.0)
   activity: idle       31413 clk cycles   27289 samples accepted  0.434387 toggles per rx_tdata bit per cycle  (as release 3.0)
   check_power: PASS full load 20.18 mW (at most 20.30), idle 11.0%, partial 29.9% of it (parasitics build/mackay_emu_wide/final/mackay_emu_wide.spef)

The sign-off command's figures of the run: setup at the slow corner +0.452 ns
(grade) and +0.461 ns (derivative); hold at the fast corner +0.062 and
+0.049 ns; shift setup +2.550 and +3.723 ns; clock-pin slew 112.1 and
115.2 ps; IR drop 0.040% and 0.041%; placed cells 35,306 and 33,390.
