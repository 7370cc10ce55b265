.. ============================================================================
.. power_recovery.rst : power of release 1.2, step by step
.. ============================================================================

Power recovery of release 1.2
=============================

1 Target and measure
--------------------

Releases 1.0 and 1.1 spend 22.56 mW of standard-cell power at full load,
7.19 mW at partial load and 3.02 mW in idle (``make power``: typical corner,
routed netlist with its SPEF, zero-delay activity of the testbench runs
``test=workload``, ``test=partial`` and ``test=idle``). Release 1.2 must spend
at most 20.30 mW at full load, 10% less, with idle at most 15% and partial load
at most 40% of the new full load, and keep every other target of release 1.1.

Each step was judged on the clock-tree stage with ``make stage-power``. It
writes the netlist and DEF of ``4_cts.odb``, runs the three testbench runs on
that netlist and prices them at the typical corner on wires estimated from the
placement. On release 1.0 this estimate read 21.36 mW at full load, 6.44 mW at
partial load and 2.40 mW in idle, against 22.56, 7.18 and 3.02 mW routed, so
the routed figure comes out about 5% over the estimate at full load and 26%
over it in idle, where the clock wires weigh most. Only layouts whose estimate
lay under 19.3 mW were taken to routing. The setup and hold slacks quoted per
step are the flow's, at the clock-tree stage on estimated wires (``func``,
setup at the slow corner, hold at the fast corner), taken with the stage
report of section 3 on each stage's database.

2 Where the power went
----------------------

The table below splits release 1.0 by the kind of cell: the routed figures of
the sign-off power check (typical corner, ``test=workload``) and the estimate
at its clock-tree stage (``report_power -instances`` on the same run).

========================================  ======  ==============  ===============
Part                                      Cells   Routed (mW)     Clock-tree
                                                                  stage (mW)
========================================  ======  ==============  ===============
Flops (sg13g2_sdfrbpq_1 and _2)           5,579   10.46           10.60
Logic                                     15,894  4.55            4.57
Clock tree buffers                        1,544   4.37            3.11
Buffers named by the repair               5,028   1.91            2.01
Other buffers and inverters               2,530   0.92            0.79
Clock gates                               130     0.26            0.26
Tie cells                                 1,262   0.00            0.00
========================================  ======  ==============  ===============

The four leads of the review were checked against these figures and the
flow's reports.

* Clock tree, gates and flops took 15.09 of 22.47 mW. Confirmed. The tree
  builder aimed the leaves at 84 ps of slew at the register clock pins, the
  libraries' own pace, and built them of sg13g2_buf_8 (513 cells) and
  sg13g2_buf_4 (603). Its lines are quoted in ``tools/log_excerpts.rst``,
  section 1. The clock-pin energy of sg13g2_sdfrbpq_1 at the typical corner is
  0.0111, 0.0107, 0.0107, 0.0110 and 0.0119 pJ a rising edge at 0.019, 0.097,
  0.174, 0.329 and 0.641 ns of slew, so the sharp aim bought nothing at the
  flops. A buf_8 spends 0.037 to 0.041 pJ an edge, a buf_4 0.018 to 0.020 and
  a buf_2 0.0097 to 0.0107. Behind the clock gates the branches were balanced
  to the latest register, about 2.06 ns, which is why a gate of 40 flops sat
  behind four levels of buffers.
* The repair at the tree resized 2,661 cells up and 583 down with no failing
  endpoint, because it sizes all cells together for slack and area before
  detailed routing. Partly refuted: slack given back for power saved 1% at
  most (section 6).
* Registers that load when no new value arrives: confirmed. At full load the
  clk domain clocked 1,610 flop edges a cycle and 567 of them changed a value
  (section 4).
* Tie cells: 1,262 take no power. The repair already merges those whose loads
  a neighbour serves (407 in release 1.0, 413 in release 1.2), and the rest
  hold SRAM BIST pins and constants beyond that reach. The core is not short
  of room at 52%, so none was merged by hand.

3 The flow against sign-off
---------------------------

The flow's timing after routing was compared with sign-off's on the routed
database of release 1.0, endpoint by endpoint: 17,555 setup and 17,040 hold
endpoints, matched by name. With sign-off's own SPEF read into the flow's
timer, every endpoint agreed within 8 ps at the slow corner and 0.4 ps on the
100 worst, so derates, pessimism removal, the SRAM views and the clock
propagation agree. The whole difference came from the flow's extraction:

* sign-off extracts once and scales the capacitance by corner, as the headers
  of its three SPEF files show (``*C_UNIT 1.12 PF`` slow, ``1 PF`` typical,
  ``0.88 PF`` fast). The flow read one nominal extraction for both corners. On
  sign-off's worst path this alone moved the slack by 0.373 ns;
* the platform's wire values give each via 2 ohm, and the flow's extraction
  took them, where the technology LEF and sign-off give 20 ohm. The flow's
  total net resistance was 1.93 Mohm against sign-off's 6.72 Mohm. This moved
  hold at the fast corner by about 25 ps on the short scan-enable paths.

As it was, the flow read the slow corner's setup up to 0.34 ns optimistic on
the 100 worst endpoints (WNS +1.450 against +1.179 ns) and the fast corner's
hold up to 50 ps optimistic (+0.095 against +0.064 ns). The figure of
+1.711 ns set against sign-off in the review was route_2, a trial layout that
was not kept. The extraction was mended. ``flow/wire_rc.tcl`` gives the
estimates of every repair and the stage reports the scaled capacitance by
corner and the LEF's via resistance, and the stage report scales its
extraction's SPEF to the corner. On release 1.0 this left hold at the fast
corner within 1 ps of sign-off on the 100 worst endpoints and made setup at the
slow corner 37 to 93 ps pessimistic on average and never optimistic by more
than 10 ps. The remainder is the flow's extractor, which puts 12 to 17% more
capacitance on nets under 2 fF.

The estimates before routing stay far apart from sign-off. On sign-off's worst
path of release 1.0 the global-route estimate was 0.67 ns optimistic and the
placement estimate 0.46 ns, and 0.23 and 0.25 ns with the mended values, with
errors of both signs elsewhere. A repair that gives slack back for power on
these estimates would need about 0.35 ns in hand, and the flow keeps no such
repair (section 6). Hold repair keeps its margin of 0.1 ns, which covers the
22 to 95 ps by which the estimates overrate hold on the worst scan-enable paths.

On the routed layout of release 1.2 the mended stage report (``make
route-report``) reads +1.404 ns of setup at the slow corner and +0.069 ns of
hold at the fast corner, against sign-off's +1.504 and +0.076 ns (run
signoff_6). Endpoint by endpoint, the mended extraction is 85 ps pessimistic
on average on the 100 worst setup endpoints (from 132 ps pessimistic to 8 ps
optimistic) and within 19 ps on the 100 worst hold endpoints. The old values
read the same layout up to 466 ps and 28 ps apart from sign-off.

4 Step 1: register groups clocked for nothing
---------------------------------------------

The register activity of the RTL was traced over two PRIs of each testbench
run: every clock gate's duty, and for every register the share of its gated
edges at which no bit changes. The groups that lost most edges at full load
were these.

===========================================  ======  =====  ====================
Group                                        Bits    Duty   Unchanged flop edges
                                                            per cycle
===========================================  ======  =====  ====================
Readout bin delay stages (4 gates)           4 x 54  0.965  204
Crossfade difference, weight and products    178     0.965  139
Readout stage tags                           38      0.980  35
Free-running control flops (SRAM enables,    79      1.000  69
writer and gate control)
===========================================  ======  =====  ====================

The weights in the four bin delay stages change only in the 75 overlap bins of
a line, but were copied through every bin, and the crossfade operands were
reloaded with zero in every bin without a pair. In idle 79 free-running flops
held zero, and the AHB data-phase registers followed ``HADDR`` on every hclk
edge. The filter's products and operands lose about half their edges too, but
on random data, which no enable can save.

Seven RTL changes narrow these enables (commits 64a2642 to 6fba4e1): the delay
stages' weights, presence and parity load only for a bin with an overlapping
pair or a change, the crossfade operands only around pairs, and the read
requests, the writer's pairing flags, each strip's SRAM enables and the AHB
data-phase registers on gates of their own. The receiver registers were left
as they are: gating them off with every beam disabled would need the
synchronizer's first stage, which the crossing rules forbid. A history kept as
a ring would save 128 more edges, but adds a rotating multiplexer on the tight
operand path and was not made. The testbench, the four-state check, coverage
(100% of lines and branches), mutants (29 of 30, 19 of 20 in control) and the
equivalence of the synthesized netlist pass. The gated share of the flops rose
from 98.2% to 99.4%, and synthesis gives 5,581 flops and 141 clock gates,
against 5,579 and 130. One new mutant survives: a lost reset of a strip's read
flag, which the strip's new gate clears at its first edge (listed in the
README).

The table below compares the clock-tree stage before and after. Both layouts
have the outline, pins and spare cells of release 1.2 and the tree of release
1.0; the second also estimates with the mended wire values of section 3.

============================  ============  ============
Figure                        Before        After
============================  ============  ============
Full load                     21.36 mW      19.76 mW
Partial load                  6.36 mW       5.69 mW
Idle                          2.27 mW       1.88 mW
Clock tree and gates          3.18 mW       2.85 mW
  (share of full load)        (14.9%)       (14.4%)
Flops                         10.32 mW      9.21 mW
Setup, slow (estimate)        +0.790 ns     +1.519 ns
Hold, fast (estimate)         +0.090 ns     +0.100 ns
Flops, 1x and 2x              5,196, 415    5,153, 460
Clock tree buffers            1,299         1,239
Buffers named by the repair   6,695         6,710
============================  ============  ============

5 Step 2: the clock tree's slew aim and buffer sizes
----------------------------------------------------

Since the flops' clock-pin energy is flat up to 0.33 ns of slew, the tree was
given an aim of its own at the register clock pins, and its largest buffers
were taken out of its list. The table below gives the trees tried on the same
placement, each at the clock-tree stage. The first three rows are on the RTL
of release 1.1, the rest on that of step 1. The clock-pin slew is the worst at
the typical corner on estimated wires, against sign-off's bar of 150 ps.

=========================================  =========  =========  ===========  ========
Tree                                       Full load  Idle       clk latency  Clock pin
                                                                 (ns)         slew (ps)
=========================================  =========  =========  ===========  ========
Library aim (84 ps), up to buf_8           21.36 mW   2.27 mW    1.37-2.27    not taken
0.2 ns aim, up to buf_8                    20.66 mW   2.11 mW    1.12-1.96    not taken
0.2 ns aim, up to buf_4                    20.16 mW   1.79 mW    1.51-2.61    not taken
0.2 ns aim, buf_1 and buf_2 only           20.56 mW   2.14 mW    not taken    not taken
Library aim (84 ps), up to buf_8           19.76 mW   1.88 mW    1.16-2.03    64
0.18 ns aim, up to buf_4                   18.96 mW   1.74 mW    1.93-2.82    114
0.2 ns aim, up to buf_4 (taken)            18.86 mW   1.60 mW    1.93-2.81    124
0.25 ns aim, up to buf_4                   18.76 mW   1.60 mW    2.02-3.02    145
=========================================  =========  =========  ===========  ========

Without the 4x cells the tree strings more levels, and with the 8x cells it
keeps them at the leaves. The aim of 0.25 ns left 5 ps under sign-off's bar
and needed 225 hold cells against 86, so 0.2 ns with buffers up to 4x was
taken. Its lines are in ``tools/log_excerpts.rst``, section 2.

============================  ============  ============
Figure                        Before        After
============================  ============  ============
Full load                     19.76 mW      18.86 mW
Partial load                  5.69 mW       5.27 mW
Idle                          1.88 mW       1.60 mW
Clock tree and gates          2.85 mW       1.91 mW
  (share of full load)        (14.4%)       (10.1%)
Setup, slow (estimate)        +1.519 ns     +1.191 ns
Hold, fast (estimate)         +0.100 ns     +0.098 ns
Clock tree buffers, 8x, 4x,   696, 375,     0, 389,
2x, 1x                        81, 87        738, 273
Hold cells                    78            86
============================  ============  ============

6 Step 3: slack given back for power
------------------------------------

Two ways of spending setup slack were tried on the layout of step 2, at the
clock-tree stage: the repair told to give slack beyond its target for area and
power before the tree was built, and a power recovery after the flow's repair
that downsizes cells on paths with more than 0.5 ns of slack. Their figures
are below, and the repair's lines in ``tools/log_excerpts.rst``, section 3.

=================================  =========  =========  ================
Layout                             Full load  Idle       Setup, slow
                                                         (estimate)
=================================  =========  =========  ================
Step 2                             18.86 mW   1.60 mW    +1.191 ns
Slack given for area and power     18.66 mW   1.59 mW    +0.452 ns
Recovery down to 0.5 ns            18.76 mW   1.59 mW    +0.793 ns
=================================  =========  =========  ================

Spending 0.74 ns of the estimated slack saved 1% of full load. After section 3
the estimates can be 0.35 ns optimistic on a single path, so neither was taken.
The slack of release 1.0 was not where its power was.

7 Step 4: the 2x scan flop
--------------------------

Synthesis gives 9 flops of the 2x size. The repairs of the first routed layout
of release 1.2 took that to 247 after placement, 468 after the tree and 529
after global routing, to drive long loads. The 2x scan flop spends 0.0141 and
0.0149 pJ on a rising and a falling change of its output against 0.0099 and
0.0110 pJ for the 1x, so the repairs were barred from it and drive such loads
through a buffer instead. Routed and measured with the flow's own SPEF, full
load fell from 19.76 to 19.66 mW and idle from 2.06 to 1.91 mW; part of this
may come from the placement, which differs between the two runs.

8 Result
--------

The routed layout of release 1.2 (run signoff_6) gives the figures below
against releases 1.0 and 1.1, with ``make power`` for power and sign-off for
slack. The split of release 1.0 by kind is the sign-off power check's, which
release 1.1 equals within 0.05 mW, and that of release 1.2 is from
``report_power -instances`` on the routed netlist with its SPEF.

============================  ============  ============
Figure                        Release 1.1   Release 1.2
============================  ============  ============
Full load                     22.56 mW      19.66 mW
Partial load                  7.19 mW       5.70 mW
  (share of full load)        (31.9%)       (29.0%)
Idle                          3.02 mW       1.91 mW
  (share of full load)        (13.4%)       (9.7%)
Clock tree and gates          4.63 mW       2.89 mW
  (share of full load)        (20.5%)       (14.7%)
Flops                         10.46 mW      9.05 mW
Setup, slow                   +1.128 ns     +1.504 ns
Hold, fast                    +0.064 ns     +0.076 ns
Flop count                    5,579         5,581 and 32 spare
Clock tree buffers            1,544         1,513
Clock gates                   130           141
Placed cells                  32,669        34,765 and 416
                                            spare and tie
============================  ============  ============

The power report of the full-load run (``make power``, ``report_power`` of
``scripts/power.tcl``) read as follows for release 1.1:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   ----------------------------------------------------------------
   Sequential             9.10e-03   1.28e-03   3.93e-06   1.04e-02  43.7%
   Combinational          2.10e-03   5.35e-03   3.21e-06   7.45e-03  31.3%
   Clock                  2.37e-03   2.34e-03   7.40e-07   4.71e-03  19.8%
   Macro                  1.24e-03   0.00e+00   6.34e-06   1.24e-03   5.2%
   Pad                    0.00e+00   0.00e+00   0.00e+00   0.00e+00   0.0%
   ----------------------------------------------------------------
   Total                  1.48e-02   8.97e-03   1.42e-05   2.38e-02 100.0%
                             62.3%      37.7%       0.1%

and for release 1.2:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   ----------------------------------------------------------------
   Sequential             8.05e-03   1.00e-03   3.95e-06   9.05e-03  43.4%
   Combinational          2.18e-03   5.52e-03   3.61e-06   7.70e-03  36.9%
   Clock                  1.13e-03   1.75e-03   3.89e-07   2.89e-03  13.8%
   Macro                  1.24e-03   0.00e+00   6.34e-06   1.24e-03   6.0%
   Pad                    0.00e+00   0.00e+00   0.00e+00   0.00e+00   0.0%
   ----------------------------------------------------------------
   Total                  1.26e-02   8.27e-03   1.43e-05   2.09e-02 100.0%
                             60.3%      39.6%       0.1%

Full load is 12.9% under releases 1.0 and 1.1, and the sign-off power check
gives 19.60 mW against 22.47 mW. In idle the 1.91 mW go to the clock tree
buffers (0.92 mW), whose trunk ahead of the clock gates runs in every cycle,
to the flops that idle still clocks (0.62 mW: the synchronizers, the
receiver's input registers, the readout's tags while gap lines stream and
the status copy), to the clock gates' own clock pins (0.19 mW) and to the
rest (0.19 mW). The routed layout places 2,096 more cells than release 1.1,
mostly repair buffers for the 1.0 ns bound on sign-off's wire values and 769
hold cells, against 130 in release 1.0. The repairs fix hold on the mended
values, which no longer overrate hold at the fast corner.

9 Not done
----------

* Power was computed at the typical corner only, from zero-delay activity, so
  glitches are not counted. The SRAMs' power is an estimate from their
  Liberty tables and is not part of the measure.
* The per-step slacks are the flow's estimates at the clock-tree stage. Only
  the final layout was routed and signed off.
* The history ring of the filter and the receiver gating of step 1 were not
  made, and neither were the other narrower enables that the activity trace
  ranked low (the readout's stage tags, the status copy and the coefficient
  reload).
