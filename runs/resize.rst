.. ============================================================================
.. resize.rst : closure at TAPS = 6 with balanced scan chains
.. ============================================================================

Closure at the planned size
===========================

1 Cause
-------

Two faults of the signed-off block (run route_8) changed its netlist and its
scan structure. The size estimate of about 32,000 cells counts placed cells,
while TAPS = 7 had been chosen against synthesized counts and placed 35,010
cells, 9.4% over. Scan chain 7, the only chain on ``hclk``, held 1,212 flops
against 677 on each ``clk`` chain, so every shift took 1.79 times as long as
the ``clk`` chains need. The locked limits also gained a goal on the die area
(at most 5,443,000 um2).

2 Runs
------

Run route_9 built TAPS = 6 through routing with the scripts of route_8, to
compare placed counts (``runs/sizing.rst``, section 4). TAPS = 6 placed 31,779
cells and was set. Run route_10 then added the new stitch: the ``clk`` flops
are banded into chains 0 to 5 and the ``hclk`` flops into chains 6 and 7, each
band ordered as before. Constraints, sign-off port entries, the floorplan
check and the shift simulation follow the new clock of chain 6. The outline
script was not changed. It sizes the core for 52% from the new netlist, with
the growth of 13% in the tree and repairs that route_6 measured, and the
routed block came out at 52.19%.

The floorplan check, run on the placed design of route_9 (the former stitch),
fails as it should:

.. code-block:: text

   FAIL: chain 6 holds u_rx_gate.rx_data\[4\]$_DFF_PP0_, which is not clocked by hclk
   FAIL: chains 6 to 7 are not balanced: 637 1116
   FAIL: the longest chain holds 1116 flops, 60.0% over the mean of 697.4
   Error: check_floorplan.tcl, 464 check_floorplan: 639 failures

On route_10 it passes with ``scan: chain lengths 744 744 744 744 744 743 558
558``. The longest chain is 6.7% over the mean of 697.4.

3 Results
---------

The table below compares the three layouts. Figures are from ``signoff run
--only placement,slack,electrical,clocks`` (route_8 from its whole run, route_10
with routing, antenna and grid as well). The own checks were run on route_10
with ``make own-checks``.

===============================  ==============  ==============  ==============
Figure                           route_8         route_9         route_10
===============================  ==============  ==============  ==============
TAPS                             7               6               6
Chains (clk, hclk)               7 + 1           7 + 1           6 + 2
Longest chain, over the mean     1,212, +63%     1,116, +60%     744, +6.7%
Cells placed                     35,010          31,779          31,993
Die                              4,632.24 x      4,586.64 x      4,586.64 x
                                 1,174.95 um     1,163.61 um     1,163.61 um
Die area                         5,442,615 um2   5,337,060 um2   5,337,060 um2
Utilization, routed              52.08%          52.16%          52.19%
Setup, func slow                 +1.108 ns       +0.935 ns       +1.179 ns
Hold, func slow                  +0.290 ns       +0.278 ns       +0.308 ns
Hold, func fast                  +0.076 ns       +0.082 ns       +0.064 ns
Setup, shift slow                +2.218 ns       +2.943 ns       +2.922 ns
Clock-pin slew, typical          55.8 ps         56.4 ps         56.1 ps
Global-route overflow (1)        23 edges        38 edges        21 edges
Router violations                0               not read        0
Flops behind clock gates         98.3%           not run         98.2% of 5,579
Idle, partial of full load       12.2%, 30.9%    not run         13.4%, 31.8%
Full load, standard cells        25.06 mW        not run         22.56 mW
===============================  ==============  ==============  ==============

(1) Edges one track over the reduced capacity, each with free tracks. No edge
was short of tracks in any of the three.

No class of violation was found on route_10: setup, hold, slew, capacitance,
fanout, clocks, placement, routing, antennas and the grid passed at the first
layout, so no repair or ECO followed. Fast-corner hold lost 12 ps against
route_8 and still passes. Idle power rose from 12.2% to 13.4% of full load,
because the full load lost the seventh tap's multipliers while the idle clock
tree and readout stayed.

Not run on route_9: the router's violation count, the own checks and the
decks. Route_10 went on to the whole sign-off run recorded in
``runs/signoff_4.rst``.
