.. ============================================================================
.. utilization.rst : outline sized for the routed block
.. ============================================================================

Utilization after layout
========================

1 Cause
-------

The outline was sized for 52% utilization from the synthesized netlist and
the growth of the scan flops. The clock tree, the hold cells and timing repair
then added 13% to the cell area, so the routed block of run route_6 came out
at 53.4% (sign-off figure ``utilisation_pct``: cells, taps and macros over the
core), against the specification's 52%.

2 Fix
-----

``flow/outline.tcl`` now adds that growth, as measured on route_6 (655,356 um2
of cells against 579,913 um2 of netlist and scan growth), before it divides by
the utilization. The core stays at 4:1.

3 Result
--------

The table below compares run route_7 with run route_8, which differs only in
the outline. The figures of route_8 are from ``signoff run --only
placement,slack,electrical,clocks``.

=========================  =====================  =====================
Figure                     route_7                route_8
=========================  =====================  =====================
Core                       4,551.36 x 1,137.78    4,611.84 x 1,152.90 um
Die area                   5.302 mm2              5.443 mm2
Utilization, routed        53.4%                  52.08%
Cells placed               34,642 (route_6)       35,010
Setup, func slow           +1.141 ns (route_6)    +1.108 ns
Hold, func fast            +0.070 ns (route_6)    +0.076 ns
Clock-pin slew, typical    55.9 ps (route_6)      55.8 ps
=========================  =====================  =====================

The growth figure holds for this netlist and flow. A change that moves the
tree or the repair far would need it measured again.
