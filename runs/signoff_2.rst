.. ============================================================================
.. signoff_2.rst : whole sign-off run on route_7
.. ============================================================================

Second sign-off run
===================

1 Run
-----

The sign-off command was run whole (``signoff run signoff/mackay_emu.toml -j 8``)
on the layout of run route_7, with the ``[[allow]]`` and ``[[crossing]]``
entries that the first run called for and without the kit's extra DRC rules.
It took 36 minutes.

2 Results
---------

Every check passed except ``record``, which needs a committed
``runs/signoff.csv``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 39 s
   PASS  crossings    6 of 6 items passed, 286 s
   PASS  slack        42 of 42 items passed, 388 s
   PASS  ir           2 of 2 items passed, 705 s
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS  lvs          10 of 10 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 2134 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mackay_emu: run once with --record, and commit it
   SIGNOFF FAIL mackay_emu (not signed off): 29 passed; failed: record

The main figures of the run are given below.

=================================  ==============
Figure                             route_7
=================================  ==============
Setup slack, func, slow            +0.886 ns
Hold slack, fast                   +0.074 ns
Setup slack, shift, slow           +3.452 ns
Clock skew, clk-pin slew (typ)     0.274 ns, 54.9 ps
Utilization                        53.42%
Cells placed                       34,750
Power of the workload (typical)    25.7 mW
Static IR drop                     0.038% (0.46 mV)
Router violations, DRC, LVS        0, pass, pass
=================================  ==============

3 What followed
---------------

The utilization of 53.4% led to the outline change of run route_8
(``utilization.rst``). The final run is made with ``--record``, and its
``runs/signoff.csv`` is committed.

The static drop is small because the block is fed over every one of its
TopMetal1 straps, as the chip's grid will feed it. The drop of the chip's
own grid down to those straps adds to it (``doc/integration.rst``).
