Runs of MACKAY-EMU
==================

1 Table of runs
---------------

Each run that decided something is listed below, with its record where it
has one. Timing is at the slow corner (1.08 V, 125 C) in the functional mode,
with 5% derates and the specification's clock uncertainty. Before the clock
tree the clocks are ideal, so hold figures there show only where delay cells
will be needed.

=========== ============================ ========= ======== ================== ========== ========== ===============================
Run         Stage reached                WNS (ns)  TNS (ns) Hold WNS (ns)      Overflow   DRC count  Area
=========== ============================ ========= ======== ================== ========== ========== ===============================
synth_1     synthesis                    +0.05 (1) n/a      n/a                n/a        n/a        455,496 um2 of cells
place_1     detailed placement           +0.935    0.000    -0.366 (46 ends)   not routed not routed 588,980 um2 of cells, 53.21%
place_2     detailed placement           +1.056    0.000    -0.374 (44 ends)   not routed not routed 588,116 um2 of cells, 53.19%
=========== ============================ ========= ======== ================== ========== ========== ===============================

(1) Synthesis estimate of the layout, before scan and repair.

The record of these runs is `First placement`_.

.. _First placement: placement_1.rst
