.. ============================================================================
.. sizing.rst : synthesized size at two filter lengths
.. ============================================================================

Sizing by filter length
=======================

1 Cause
-------

The first synthesis at TAPS = 6 gave 24,307 cells flat (24,617 with the units
kept as modules), 25% under the planned 32,000. The filter length is the sizing
parameter that the specification allows to move, from 4 to 7, with the
throughput unchanged. The design was synthesized again at TAPS = 7 with the
same script and constraints (``make synth synth-units``, registers kept as
written, slow corner).

2 Counts
--------

The table below gives the counts per unit at both settings, with the units kept
as modules.

===========================  =============  =============  ============  ============
Unit                         Cells, TAPS 6  Cells, TAPS 7  Flops, 6      Flops, 7
===========================  =============  =============  ============  ============
Gate and filter              13,847         16,139         1,431         1,659
Writer                       839            842            500           500
Strips (two)                 1,562          1,562          1,152         1,152
Readout                      5,074          5,043          757           757
Control, crossing, AHB       3,231          3,452          1,736         1,880
Top and reset synchronizer   64             62             2             2
Total (units kept)           24,617         27,100         5,578         5,950
Total (flat)                 24,307         26,674         5,578         5,950
===========================  =============  =============  ============  ============

3 Decision
----------

TAPS = 7 comes nearest to 32,000 and is the setting from here on. The
remaining gap of about 5,300 cells is left as it is: scan, the clock tree, the
hold cells at the SRAM inputs and timing repair add to the placed count, and
no logic is added to reach a size. The placed count is given in the later run
records.

Not checked here: the TAPS = 6 figures for the control units come from the
RTL of that time, which changed afterwards by a few register names only.
