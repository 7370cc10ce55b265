.. ============================================================================
.. signoff_3.rst : final whole sign-off run on route_8
.. ============================================================================

Final sign-off run
==================

1 Run
-----

The sign-off command was run whole with ``--record`` (``signoff run
signoff/mackay_emu.toml -j 8 --record``) on the layout of run route_8, built
by ``make layout views picture`` from commit dd30ae5. It took 48 minutes and
wrote ``runs/signoff.csv``. The project's own checks were run on the same
netlist with ``make own-checks``.

2 Results
---------

The sign-off command printed these lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  crossings    6 of 6 items passed, 351 s
   PASS  placement    3 of 3 items passed, 372 s
   PASS  antenna      1 of 1 items passed, 391 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  grid         7 of 7 items passed, 402 s
   PASS  electrical   19 of 19 items passed, 403 s
   PASS  bench        16 of 16 items passed, 404 s
   PASS  slack        42 of 42 items passed, 418 s
   PASS  corners      12 of 12 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  macros       7 of 7 items passed, 608 s
   PASS  exceptions   3 of 3 items passed, 610 s
   PASS  clocks       16 of 16 items passed, 610 s
   PASS  constrained  19 of 19 items passed, 614 s
   PASS  sdc          23 of 23 items passed, 618 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  gatesim      24 of 24 items passed, 632 s
   PASS  routing      6 of 6 items passed, 906 s
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  rtl          7 of 7 items passed, 1573 s
   PASS  lvs          10 of 10 items passed, 2059 s
   PASS  drc          3 of 3 items passed, 2865 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mackay_emu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 98.3% of 5951 flops behind clock gates (target 90%) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/final/mackay_emu.v)
   check_scan: PASS 8 chains shift exactly their lengths (677 677 677 677 677 677 677 1212), nothing unknown (build/final/mackay_emu.v)
   check_power: PASS idle 12.2%, partial 30.9% of full load 25.06 mW (parasitics build/final/mackay_emu.spef)

The table below compares the main figures with those of the second run.

=================================  ==============  ==============
Figure                             route_7         route_8
=================================  ==============  ==============
Setup slack, func, slow            +0.886 ns       +1.108 ns
Hold slack, func, fast             +0.074 ns       +0.076 ns
Setup slack, shift, slow           +3.452 ns       +2.218 ns
Clock-pin slew, typical            54.9 ps         55.8 ps
Utilization                        53.42%          52.08%
Die area                           5.302 mm2       5.443 mm2
Cells placed                       34,750          35,010
Workload power (sign-off)          25.7 mW         26.3 mW
Static IR drop                     0.038%          0.027%
Router violations, DRC, LVS        0, pass, pass   0, pass, pass
=================================  ==============  ==============

3 Not checked
-------------

The kit's extra DRC rules and its density rules were not run. The record
check compared nothing in this run, since it wrote the figures it would
compare with.
