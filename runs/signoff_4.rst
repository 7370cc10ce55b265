.. ============================================================================
.. signoff_4.rst : whole sign-off run on route_10
.. ============================================================================

Sign-off of the resized block
=============================

1 Run
-----

The sign-off command was run whole with ``--record`` (``signoff run
signoff/mackay_emu.toml -j 8 --record``) on the layout of run route_10 (TAPS =
6, six clk and two hclk chains), built by ``make layout views`` from the inputs
of commit 38158c1. It took 43 minutes and wrote ``runs/signoff.csv``. The
project's own checks were run on the same netlist with ``make own-checks``.

2 Results
---------

The sign-off command printed these lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  bench        16 of 16 items passed, 254 s
   PASS  crossings    6 of 6 items passed, 278 s
   PASS  antenna      1 of 1 items passed, 301 s
   PASS  placement    3 of 3 items passed, 307 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   19 of 19 items passed, 332 s
   PASS  grid         7 of 7 items passed, 337 s
   PASS  slack        42 of 42 items passed, 340 s
   PASS  corners      12 of 12 items passed, 345 s
   PASS  macros       7 of 7 items passed, 352 s
   PASS  power        4 of 4 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  exceptions   3 of 3 items passed, 627 s
   PASS  clocks       16 of 16 items passed, 627 s
   PASS  constrained  19 of 19 items passed, 627 s
   PASS  sdc          23 of 23 items passed, 629 s
   PASS  routing      6 of 6 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  rtl          7 of 7 items passed, 1218 s
   PASS  lvs          10 of 10 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 2577 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mackay_emu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 98.2% of 5579 flops behind clock gates (target 90%) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/final/mackay_emu.v)
   check_scan: PASS 8 chains shift exactly their lengths (744 744 744 744 744 743 558 558), nothing unknown (build/final/mackay_emu.v)
   check_power: PASS idle 13.4%, partial 31.8% of full load 22.56 mW (parasitics build/final/mackay_emu.spef)

The table below compares the main figures with those of the run on route_8.

=================================  ==============  ==============
Figure                             route_8         route_10
=================================  ==============  ==============
TAPS, chains (clk + hclk)          7, 7 + 1        6, 6 + 2
Setup slack, func, slow            +1.108 ns       +1.179 ns
Hold slack, func, fast             +0.076 ns       +0.064 ns
Setup slack, shift, slow           +2.218 ns       +2.922 ns
Clock-pin slew, typical            55.8 ps         56.1 ps
Utilization                        52.08%          52.19%
Die area                           5.443 mm2       5.337 mm2
Cells placed                       35,010          31,993
Workload power (sign-off)          26.3 mW         23.7 mW
Static IR drop                     0.027%          0.028%
Router violations, DRC, LVS        0, pass, pass   0, pass, pass
=================================  ==============  ==============

All five goals passed, among them the die area of 5,337,060 um2 against the
limit of 5,443,000 um2. No class of violation was left to close.

3 Not checked
-------------

The kit's extra DRC rules and its density rules were not run. The record
check compared nothing in this run, since it wrote the figures it would
compare with. The rtl check proved 18,518 of 19,100 compare points, and the
other 582 rest on 20,000 random cycles, as its note says.
