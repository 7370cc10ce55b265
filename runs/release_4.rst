.. ============================================================================
.. release_4.rst : releases 1.2 and 1.3 from a clean checkout
.. ============================================================================

Release 1.3
===========

1 Run
-----

Release 1.3 is commit ec615f4. A clean clone of that commit, with an empty
build folder, was built and signed off by one command::

    make signoff SIGNOFF_FLAGS=--release

It built release 1.2 as before: synthesis, layout, views and pictures,
``signoff run signoff/mackay_emu.toml -j 8 --release`` and the project's own
checks. It then patched copies of the RTL and testbench, synthesized the
patched RTL, made the ECO on release 1.2's routed database, finished it in
the flow variant ``eco``, built release 1.3's views and pictures, and ran
``signoff run signoff/mackay_emu_eco.toml -j 8 --release`` and ``make
own-checks RELEASE=1.3``. The whole run took 106 minutes on 8 threads and
ended with exit status 0.

2 Results
---------

The sign-off command printed these lines for release 1.2:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  bench        16 of 16 items passed, 326 s
   PASS  antenna      1 of 1 items passed, 360 s
   PASS  crossings    6 of 6 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  grid         7 of 7 items passed, 392 s
   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  macros       7 of 7 items passed, 410 s
   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  electrical   19 of 19 items passed, 424 s
   PASS  slack        42 of 42 items passed, 439 s
   PASS  frozen       4 of 4 items passed, 446 s
   PASS  corners      12 of 12 items passed, 451 s
   PASS  power        4 of 4 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 574 s
   PASS  constrained  19 of 19 items passed, 575 s
   PASS  clocks       16 of 16 items passed, 575 s
   PASS  sdc          23 of 23 items passed, 580 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  routing      6 of 6 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  rtl          7 of 7 items passed, 1398 s
   PASS  lvs          10 of 10 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 2915 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mackay_emu: 31 passed; not applicable: rebuilt, levels, faults

and these for release 1.3:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  placement    3 of 3 items passed, 328 s
   PASS  antenna      1 of 1 items passed, 349 s
   PASS  crossings    6 of 6 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  grid         7 of 7 items passed, 407 s
   PASS  parasitics   3 of 3 items passed, 411 s
   PASS  electrical   19 of 19 items passed, 414 s
   PASS  slack        42 of 42 items passed, 420 s
   PASS  corners      12 of 12 items passed, 429 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  macros       7 of 7 items passed, 438 s
   PASS  power        4 of 4 items passed, 520 s
   PASS  frozen       14 of 14 items passed, 557 s
   PASS  exceptions   3 of 3 items passed, 558 s
   PASS  constrained  19 of 19 items passed, 558 s
   PASS  clocks       16 of 16 items passed, 558 s
   PASS  sdc          23 of 23 items passed, 559 s
   PASS  routing      6 of 6 items passed, 858 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  rtl          7 of 7 items passed, 1263 s
   PASS  lvs          10 of 10 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 2526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mackay_emu-eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks printed these lines for release 1.2:

.. code-block:: text

   check_gating: PASS 99.4% of 5581 flops behind clock gates (target 90%, 32 unused spare flops apart) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/final/mackay_emu.v)
   scan_chains: 5581 scan flops and 32 unused spare flops apart, chain lengths 745 744 744 744 744 744 558 558, in the order of build/final/mackay_emu.scan_chains.txt, inverting chains []
   check_scan: PASS 8 chains shift exactly their lengths (745 744 744 744 744 744 558 558), nothing unknown (build/final/mackay_emu.v)
   power: SRAMs     workload 1.240 mW  partial 0.308 mW  idle 0.007 mW (not judged)

and these for release 1.3:

.. code-block:: text

   check_power: PASS full load 19.66 mW (at most 20.30), idle 9.7%, partial 29.0% of it (parasitics build/final/mackay_emu.spef)
   check_gating: PASS 99.4% of 5584 flops behind clock gates (target 90%, 3 used spare flops of build/eco/final/mackay_emu.spares_used.txt counted, 29 unused spare flops apart) in build/eco/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/eco/final/mackay_emu.v)
   scan_chains: 5584 scan flops (3 used spare flops of build/eco/final/mackay_emu.spares_used.txt, each on a chain) and 29 unused spare flops apart, chain lengths 745 744 744 745 745 745 558 558, in the order of build/eco/final/mackay_emu.scan_chains.txt, inverting chains []
   check_scan: PASS 8 chains shift exactly their lengths (745 744 744 745 745 745 558 558), nothing unknown (build/eco/final/mackay_emu.v)

Each of the 98 figures of each report equals that of the working runs,
signoff_6 for release 1.2 and signoff_7 for release 1.3, but the run time of
the RTL simulation, and the record check held all 18 recorded figures of
each. The DEF, netlist, chain order, list of spare cells used,
``view_figures.txt`` and the pictures of both releases are the same files as
those of the working builds, which the README, ``doc/integration.rst`` and
``runs/eco_2.rst`` quote, and the GDS of release 1.3 has the same size. The
frozen check of release 1.3 held ports, pins, pin order, outline, placement,
base layers and every layer from Via3 up to release 1.2's routed DEF, with no
cell added, removed, resized or moved and 43 nets routed again. The worst
paths are those of the working runs: setup +1.504 ns at the slow corner from
an SRAM read-data register to ``mix_difference[15]`` in both releases, hold
+0.076 ns (release 1.2) and +0.075 ns (release 1.3) at the fast corner on the
chain link from ``closing[22]`` to ``present`` of beam 0's bank writer, shift
+2.956 ns, and a worst transition of 0.873 ns on ``_24215_/B``. The paths
through the changed nets are given in ``runs/eco_2.rst``, section 4.

3 Not checked
-------------

The kit's extra DRC rules and its density rules were not run, and the SRAMs
are black boxes in DRC and LVS. Two mutants survive in both releases, as in
signoff_6 and signoff_7.
