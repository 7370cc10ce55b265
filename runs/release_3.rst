.. ============================================================================
.. release_3.rst : release 1.2 from a clean checkout
.. ============================================================================

Release 1.2
===========

1 Run
-----

Release 1.2 is commit f4b8914. A clean clone of that commit, with an empty
build folder, was built and signed off by one command::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, built the layout with its views and pictures, ran
``signoff run signoff/mackay_emu.toml -j 8 --release`` and then the project's
own checks (``make own-checks``). The whole run took 52 minutes on 8 threads
and ended with exit status 0.

2 Results
---------

The sign-off command printed these lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  bench        16 of 16 items passed, 310 s
   PASS  placement    3 of 3 items passed, 310 s
   PASS  antenna      1 of 1 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  grid         7 of 7 items passed, 391 s
   PASS  macros       7 of 7 items passed, 432 s
   PASS  parasitics   3 of 3 items passed, 451 s
   PASS  electrical   19 of 19 items passed, 452 s
   PASS  frozen       4 of 4 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 463 s
   PASS  slack        42 of 42 items passed, 466 s
   PASS  corners      12 of 12 items passed, 481 s
   PASS  crossings    6 of 6 items passed, 505 s
   PASS  constrained  19 of 19 items passed, 595 s
   PASS  clocks       16 of 16 items passed, 595 s
   PASS  exceptions   3 of 3 items passed, 596 s
   PASS  sdc          23 of 23 items passed, 612 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  routing      6 of 6 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1037 s
   PASS  rtl          7 of 7 items passed, 1350 s
   PASS  lvs          10 of 10 items passed, 2180 s
   PASS  drc          3 of 3 items passed, 2682 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mackay_emu: 31 passed; not applicable: rebuilt, levels, faults

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 99.4% of 5581 flops behind clock gates (target 90%, 32 spare flops apart) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/final/mackay_emu.v)
   scan_chains: 5581 scan flops and 32 spare flops, chain lengths 745 744 744 744 744 744 558 558, in the order of build/final/mackay_emu.scan_chains.txt, inverting chains []
   check_scan: PASS 8 chains shift exactly their lengths (745 744 744 744 744 744 558 558), nothing unknown (build/final/mackay_emu.v)
   power: SRAMs     workload 1.240 mW  partial 0.308 mW  idle 0.007 mW (not judged)
   check_power: PASS full load 19.66 mW (at most 20.30), idle 9.7%, partial 29.0% of it (parasitics build/final/mackay_emu.spef)

Each of the 98 figures of this run's report equals that of the working run
signoff_6 (``runs/signoff_6.rst``), but for one run time, and the record check
held all 18 recorded figures. The DEF, the netlist, ``view_figures.txt`` and
both pictures are the same files as those of the working build, which the
README and ``doc/integration.rst`` quote. The GDS has the same size and
differs only in the date stamps of its library and cells. The frozen check held the ports, pins, pin order and outline of
release 1.0. The timing reports of the worst setup, hold and shift paths and
of the worst transition are the same files as those of signoff_6, so the paths
are quoted once, in ``runs/signoff_6.rst``: setup +1.504 ns at the slow
corner, hold +0.076 ns at the fast corner, shift +2.956 ns, and a worst
transition of 0.873 ns against the bound of 1.0 ns.

3 Not checked
-------------

The kit's extra DRC rules and its density rules were not run, and the SRAMs
are black boxes in DRC and LVS. The rtl check rests 581 of 19,103 compare
points on 20,000 random cycles. Two mutants survive, as in signoff_6.
