.. ============================================================================
.. release_1.rst : release 1.0 from a clean checkout
.. ============================================================================

Release 1.0
===========

1 Run
-----

Release 1.0 is commit 711bf52. A clean clone of that commit, with an empty
build folder, was built and signed off by one command::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, built the layout, the hand-off views and the picture,
ran ``signoff run signoff/mackay_emu.toml -j 8 --release``, and then the
project's own checks (``make own-checks``). The whole run took 47 minutes on
8 threads and ended with exit status 0.

2 Results
---------

The sign-off command printed these lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  crossings    6 of 6 items passed, 272 s
   PASS  placement    3 of 3 items passed, 320 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  antenna      1 of 1 items passed, 359 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  parasitics   3 of 3 items passed, 447 s
   PASS  electrical   19 of 19 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  macros       7 of 7 items passed, 474 s
   PASS  slack        42 of 42 items passed, 474 s
   PASS  corners      12 of 12 items passed, 482 s
   PASS  power        4 of 4 items passed, 489 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  constrained  19 of 19 items passed, 628 s
   PASS  exceptions   3 of 3 items passed, 628 s
   PASS  sdc          23 of 23 items passed, 630 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  routing      6 of 6 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  lvs          10 of 10 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 2336 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mackay_emu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 98.2% of 5579 flops behind clock gates (target 90%) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/final/mackay_emu.v)
   check_scan: PASS 8 chains shift exactly their lengths (744 744 744 744 744 743 558 558), nothing unknown (build/final/mackay_emu.v)
   check_power: PASS idle 13.4%, partial 31.8% of full load 22.56 mW (parasitics build/final/mackay_emu.spef)
   power: SRAMs     workload 1.240 mW  partial 0.308 mW  idle 0.007 mW (not judged)

Each of the 93 figures of the release run's report equals that of the working
run on route_10 (``runs/signoff_4.rst``), but for one run time, and the record
check held all 18 recorded figures.
The views and ``view_figures.txt`` that ``doc/integration.rst`` quotes are
those of this run, and the picture it drew equals ``doc/layout.png``.

3 Not run
---------

A release of over 10,000 cells leaves out the kit's extra DRC rules, which
had run for 85 minutes on one core each without ending on the earlier block.
The density rules were not run, and the GDS holds no metal fill. No ATPG was
run. Power was computed at the typical corner only, and the SRAMs' share
rests on their Liberty power tables.
