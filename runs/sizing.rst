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

By synthesized count, TAPS = 7 came nearest to 32,000 and was the setting until
the placed counts of section 4 replaced it. The remaining gap of about 5,300 cells is left as it is: scan, the clock tree, the
hold cells at the SRAM inputs and timing repair add to the placed count, and
no logic is added to reach a size. The placed count is given in the later run
records.

Not checked here: the TAPS = 6 figures for the control units come from the
RTL of that time, which changed afterwards by a few register names only.

4 Placed counts
---------------

The estimate of about 32,000 cells counts the block as placed, and the layout
adds about 8,300 cells to the synthesized netlist (26,785 synthesized against
35,010 placed in run route_8). The decision above compared 32,000 with
synthesized counts, so TAPS = 6 was built through routing with the scripts of
route_8 (run route_9) and the placed counts of both settings were compared.
The counts below are the sign-off figure ``placed_cells`` (``signoff run
--only placement,slack,electrical,clocks``).

=========================  =============  =============
Figure                     route_9        route_8
=========================  =============  =============
TAPS                       6              7
Cells synthesized          24,303         26,785
Registers synthesized      5,579          5,951
Cells placed               31,779         35,010
Placed against 32,000      -0.7%          +9.4%
Die                        4,586.64 x     4,632.24 x
                           1,163.61 um    1,174.95 um
Utilization, routed        52.16%         52.08%
Setup, func slow           +0.935 ns      +1.108 ns
Hold, func fast            +0.082 ns      +0.076 ns
=========================  =============  =============

TAPS = 6 places 31,779 cells, the nearest to 32,000, and is the setting from
here on. It is also the specification's planned filter length. This is a
change of the RTL after the earlier freeze, made for the placed size alone,
and RTL freeze is declared again at that commit. No logic was added or
removed beyond the filter's seventh tap, its history word and its coefficient
registers.
