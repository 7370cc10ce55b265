.. ============================================================================
.. wide_power.rst : full-load power of the derivative, release 3.1
.. ============================================================================

Full-load power of the wide-swath derivative
============================================

1 Where the power goes
----------------------

Release 3.0 of the derivative (layout wide_10, runs signoff_12 and
release_6) draws 21.28 mW of standard-cell power at full load against its
target of 20.30 mW at 10 ns. The excess was accounted for against two
references before any new layout:

* grade_9, the grade of release 2.1, with the same clock tree settings and
  RTL, at its own 8 ns and on its own die;
* release 1.3, the same function at the same 10 ns and the basis of the
  20.30 mW target, rebuilt from commit ec615f4 in a folder of its own
  (``make release-1.3``; its power check gave 19.66 mW, as recorded for
  release 1.3).

``make power-split`` runs the block's full-load testbench run again on the
netlist, keeps its activity, and prices every cell at the typical corner on
the SPEF view (scripts/power_split.tcl, power_split.py). Release 1.3 was
split by the same scripts on its own netlist, SPEF and full-load run. The
cells then add up to the power check's figure within 0.3%, and the split
fails where they do not (with wide_10's leaf buffers taken out of its cell
table: ``power_split: FAIL cells sum to 18.495 mW, report_power gives
21.280 mW``).
``scripts/power_compare.py`` brings each split to 10 ns: the internal and
switching power of the ``clk`` domain scale with the period, leakage does
not, and the ``hclk`` domain runs at 50 MHz in every block and is kept as
measured.

The rules of the split are these:

* Kind of cell. Flops (scan flops and lockup latches), clock gates, clock-tree
  buffers (buffers whose output carries a clock), repair buffers (the names
  that placement, timing and slew repair give: ``rebuffer``, ``fanout``,
  ``load_slew``, ``wire``, ``split``, ``input``, ``output``, ``port_buffer``),
  hold buffers (``hold``), reset-tree buffers (``reset_``), other buffers and
  inverters (those of synthesis), logic, tie cells and spare cells.
* Domain. A register or gate belongs to the clock at its clock pin, a tree
  buffer to the clock that it carries, and any other cell to the domain of
  the unit that it is attributed to.
* Unit. Registers and clock gates carry their unit's name. Every other cell
  except the tree, repair, hold and reset-tree buffers is attributed by its
  fan-out: searching back from every register and gate data pin, SRAM pin and
  output port, a cell takes the unit that most of its fan-out cells one level
  nearer to those ends were given (registers and SRAMs give their own unit,
  output ports the row ``ports``), with ties broken by name. Repair buffers
  are passed through by the search but are counted apart.

The full-load power by kind of cell at 10 ns is given below (mW). The last
two columns give the derivative less each reference.

===============================  ===========  ========  ========  ==============  ==========
Kind, ``clk`` domain             Release 1.3  grade_9   wide_10   less rel. 1.3   less grade
===============================  ===========  ========  ========  ==============  ==========
Flops                            8.995        7.732     9.070     +0.075          +1.338
Clock gates                      0.244        0.263     0.284     +0.039          +0.020
Clock-tree buffers               2.484        3.569     3.763     **+1.279**      +0.193
Repair buffers                   2.861        3.059     2.953     +0.093          -0.106
Hold buffers                     0.116        0.051     0.024     -0.092          -0.027
Reset-tree buffers               0.000        0.001     0.000     0.000           0.000
Other buffers and inverters      0.502        0.616     0.560     +0.058          -0.056
Logic                            4.189        3.543     4.251     +0.062          +0.708
Tie cells                        0.000        0.000     0.000     0.000           0.000
Sum, ``clk`` domain              19.391       18.835    20.905    +1.514          +2.070
Sum, ``hclk`` domain             0.254        0.360     0.336     +0.082          -0.024
Spare cells                      0.014        0.000     0.000     -0.014          0.000
Standard cells                   19.660       19.195    21.242    +1.582          +2.046
===============================  ===========  ========  ========  ==============  ==========

The ``hclk`` domain's 0.336 mW in the derivative are 0.226 mW of tree
buffers (0.130 mW in release 1.3), 0.058 mW of flops, 0.037 mW of gates and
0.015 mW of repair buffers. Internal, switching and leakage power of each part
are in the split's report; leakage is 7 uW in every block. Release 1.3 had no
planned reset trees, so its reset buffers count among its repair buffers.

By unit, named registers and attributed logic apart (mW at 10 ns):

====================  =====================  =====================  =====================
Unit                  Release 1.3            grade_9                wide_10
                      registers, logic       registers, logic       registers, logic
====================  =====================  =====================  =====================
``u_fd_filter``       5.437, 3.338           4.624, 3.038           5.474, 3.396
``u_bank_writer``     1.067, 0.677           0.916, 0.567           1.096, 0.670
``u_readout``         1.218, 0.539           1.104, 0.429           1.227, 0.583
``u_rx_gate``         0.642, 0.075           0.596, 0.071           0.645, 0.089
``u_strip0``          0.421, 0.023           0.330, 0.026           0.443, 0.048
``u_strip1``          0.354, 0.038           0.335, 0.025           0.369, 0.023
``u_cfg_cdc``         0.111, 0.001           0.094, 0.001           0.112, 0.001
``u_ahb_regs``        0.044, 0.000           0.044, 0.000           0.042, 0.000
``u_ctrl``            0.033, 0.000           0.030, 0.003           0.031, 0.000
Clock-tree buffers    2.613                  3.749                  3.988
Repair buffers        2.889                  3.090                  2.969
Hold buffers          0.116                  0.051                  0.024
====================  =====================  =====================  =====================

Each unit's cells (named and attributed), flops, cell area, and the nets that
its cells drive, from each block's own full-load run (capacitance at the
typical corner; toggles are transitions per net per ``clk`` cycle):

==================  =====================  =====================  =====================
Unit                Release 1.3            grade_9                wide_10
==================  =====================  =====================  =====================
``u_fd_filter``     10,808 cells, 1,273    10,993 cells, 1,273    10,817 cells, 1,275
                    flops, 174,399 um2;    flops, 177,158 um2;    flops, 174,605 um2;
                    50.7 + 72.4 pF, 0.295  50.2 + 77.9 pF, 0.253  51.9 + 74.6 pF, 0.295
``u_bank_writer``   2,240, 500, 49,049;    2,310, 500, 49,696;    2,288, 520, 50,589;
                    18.8 + 14.6 pF, 0.268  12.6 + 14.7 pF, 0.231  20.6 + 14.7 pF, 0.264
``u_readout``       4,968, 759, 89,892;    4,967, 762, 90,460;    5,048, 774, 91,208;
                    23.9 + 34.3 pF, 0.096  23.3 + 33.7 pF, 0.083  28.2 + 34.5 pF, 0.094
``u_rx_gate``       817, 158, 16,654;      813, 158, 16,743;      826, 159, 16,842;
                    4.1 + 4.8 pF, 0.128    3.9 + 4.8 pF, 0.116    4.3 + 5.0 pF, 0.130
``u_strip0``        1,266, 576, 42,002;    1,266, 576, 42,076;    1,282, 580, 42,390;
                    21.2 + 6.5 pF, 0.030   17.2 + 7.9 pF, 0.023   27.8 + 6.1 pF, 0.030
``u_strip1``        1,268, 576, 42,035;    1,265, 576, 42,007;    1,285, 580, 42,363;
                    23.3 + 6.8 pF, 0.025   17.4 + 7.3 pF, 0.023   25.6 + 6.4 pF, 0.024
``u_cfg_cdc``       891, 651, 43,507;      899, 651, 43,582;      911, 660, 44,117;
                    6.6 + 7.7 pF, 0.002    7.3 + 7.8 pF, 0.002    6.7 + 8.0 pF, 0.002
``u_ahb_regs``      657, 520, 35,147;      665, 520, 35,265;      675, 529, 35,764;
                    10.8 + 5.6 pF, 0.001   8.9 + 6.3 pF, 0.001    7.5 + 6.3 pF, 0.001
``u_ctrl``          709, 566, 37,476;      710, 566, 37,469;      717, 575, 38,023;
                    3.9 + 4.5 pF, 0.000    4.2 + 4.6 pF, 0.001    4.1 + 4.6 pF, 0.000
Clock-tree buffers  1,513 cells;           1,314 cells;           1,272 cells;
                    23.9 + 21.2 pF, 0.495  25.6 + 26.1 pF, 0.462  23.0 + 26.0 pF, 0.461
Repair buffers      8,267 cells;           8,168 cells;           6,186 cells;
                    305.2 + 124.3 pF,      318.4 + 110.1 pF,      255.7 + 86.9 pF,
                    0.098                  0.099                  0.123
Hold buffers        769; 0.7 + 2.1 pF      174; 0.2 + 0.5 pF      99; 0.1 + 0.3 pF
==================  =====================  =====================  =====================

The clock-tree buffers by place in the tree (both domains, internal plus
switching power, mW). Leaves drive only register, gate or SRAM clock pins,
gate roots are driven by a clock gate:

==========  ==============================  ==============================  ==============================
Place       Release 1.3                     grade_9 (at 8 ns)               wide_10
==========  ==============================  ==============================  ==============================
Leaves      1,062 cells, 1.469 (0.516 int)  928 cells, 2.682 (1.621 int)    903 cells, 2.296 (1.335 int),
            mostly buf_2 and buf_1                                          732 of them buf_8
Gate roots  138 cells, 0.245                163 cells, 0.530                170 cells, 0.485, 94 of them
                                                                            buf_16
Other       313 cells, 0.899                223 cells, 1.473                199 cells, 1.206
==========  ==============================  ==============================  ==============================

Each difference over 0.1 mW, and its cause:

* Against release 1.3, the clock-tree buffers, +1.279 mW in ``clk`` and
  +0.096 mW in ``hclk``: cells. The tree's wire is the same (23.0 against
  23.9 pF) and toggles the same, but its leaves are sg13g2_buf_8 (732 of
  903) where release 1.3 had buf_2 and buf_1, so their internal power is
  1.335 against 0.516 mW, and the 94 gate roots are sg13g2_buf_16. The buffer
  inputs add 4.8 pF of pin capacitance to the tree's nets. This one cause
  accounts for 1.375 of the 1.582 mW.
* Against release 1.3, no other kind or unit differs by more than 0.1 mW:
  flops +0.075 (cells, 55 more flops in wider counters and registers), repair
  buffers +0.093 (wire: fewer buffers, longer nets on the larger die), hold
  buffers -0.092 (cells, 99 against 769).
* Against grade_9, the flops +1.338 mW, logic +0.708 mW, and by unit the
  filter's registers +0.850 and logic +0.358, the bank writer +0.180 and
  +0.103, the readout +0.123 and +0.154, ``u_strip0``'s registers +0.114:
  activity. Cells, area and capacitance of these units agree within 3% (but
  for the strips' read-data wire, below), while the grade's own full-load run
  toggles their nets 13 to 17% less per cycle (the filter 0.253 against 0.295,
  the bank writer 0.231 against 0.264, the readout 0.083 against 0.094), at
  the same input toggle rate (0.436 per ``rx_tdata`` bit and cycle in both
  runs). The derivative's run toggles them as release 1.3's does. The grade's energy per
  cycle is therefore no yardstick for the derivative's datapath.
* Against grade_9, the strips' named registers also drive 27.8 against 17.2
  pF of wire (wire: the read-data transport across the larger die), and the
  clock-tree buffers differ by +0.193 mW (activity: more gated branches
  enabled per cycle, with the same tree) and the repair buffers by -0.106 mW
  (cells: repair at 10 ns left 5,723 where 8 ns needed 7,467).

The comparison of release 3.0's closure record, section 7, rested on the
grade alone and on cells named by unit. It put the excess in the filter, but
that was the grade's lower activity, and it hid the tree that both blocks of
release 2.x carry.

2 The estimate at the clock-tree stage
--------------------------------------

``make stage-power`` on wide_10's own clock-tree database gave 20.28 mW for
the standard cells, 1.00 mW under the routed 21.28 mW. Split by kind
(``make power-split`` on the stage's netlist and DEF), the clock-tree buffers
read 1.12 mW under routed (2.865 against 3.988 mW). Nearly all of that is
the switching power of the tree's nets, 0.879 against 1.966 mW, which rests
on the estimated wires, while the tree's internal power agrees within
0.04 mW (1.985 against 2.021 mW). The flops read 0.12 mW over, and every
other kind within 0.07 mW. The offset may therefore be applied only to
changes that leave the tree and the placement as they are. Changes to the
tree's cells were judged on the estimate's internal power, which agrees, and
every attempt was routed and measured whatever its estimate.

3 Attempts
----------

Both attempts aim at the one cause that section 1 shows over 0.1 mW: the
clock tree's cells. The tree builder was first tried at the clock-tree stage
(trials e1 to e14, each from wide_10's placement, estimated wires, standard
cells only) to see how it picks them:

=======  ====================================================  ===========  ==================
Trial    Tree settings                                         Estimate     Hold cells
=======  ====================================================  ===========  ==================
wide_10  grade's: cells to buf_8, buf_16 roots, skew 0.1 ns    20.28 mW     59 tree, 40 route
e1       leaves limited to buf_1 to buf_4                      20.08 mW     85 at the tree
e2       whole tree up to buf_4, root buf_8 (latency 2.97 to   not read     362 at the tree
         3.93 ns)
e3       grade's tree at skew 0.2 ns (317 of 765 leaves still  not read     105 at the tree
         buf_8)
e4       e1 at skew 0.2 ns, roots by load up to buf_16         19.78 mW     68 at the tree
e5       e4 with buf_4 roots (latency 0.25 ns longer)          19.78 mW     77 at the tree
e6       e4 with branches up to buf_4                          19.68 mW     80 at the tree
e7       e6 with roots up to buf_8 (latency 3.1 to 4.1 ns)     not read     244 at the tree
e8       e4 at skew 0.1 ns                                     not read     417 at global route
e9       skew 0.1 ns, buf_4 leaves picked by the builder       20.18 mW     207 at global route
e10      e9 with roots of buf_8 or buf_16                      not read     249 at global route
e11      e9 at a placement density of 0.80 in place of 0.60    20.38 mW     263 at global route
e12      grade's tree, leaves resized to buf_4 after the       19.58 mW     173 at global route
         build
e13      as e12 with buf_2 leaves                              not read     584 at global route
e14      grade's tree, leaves and gate roots resized to the    19.18 mW     210 at global route
         smallest of buf_2, buf_4, buf_8 within 0.2 ns
=======  ====================================================  ===========  ==================

Limiting the builder's leaves made it add branches and balancing buffers
(1,495 in place of 906 in e1), and a weaker trunk lengthened the latency
from 1.6 to 2.6 ns to 2.5 to 3.5 ns, so that the 5% derates cost hold. A
denser placement shortened the global routes by only 2% (3.66 against 3.74
m), since the long transport and SRAM nets do not move, and repair added
more than the wire saved. Resizing the leaves after the build keeps the
trunk, its latency and its hold.

============================  =======================  =======================
Figure (routed, SPEF view)    Attempt 1 (power_4)      Attempt 2 (wide_11)
============================  =======================  =======================
Settings                      e6: builder's tree of    e14: grade's tree, then
                              cells up to buf_4,       813 leaves to buf_2,
                              skew bound 0.2 ns        110 to buf_4, 10 gate
                                                       roots to buf_8
Estimate at the tree stage    19.68 mW                 19.18 mW
Full load                     20.78 mW                 **20.18 mW**
Clock-tree buffers, ``clk``   3.190 mW (-0.573)        2.744 mW (-1.018)
Clock-tree buffers, ``hclk``  0.145 mW (-0.081)        0.174 mW (-0.051)
Hold buffers                  0.151 mW (+0.127)        0.040 mW (+0.016)
Repair buffers                +0.060 mW                +0.040 mW
Routed hold cells             1,237                    210
Worst clock-pin slew          161 ps (typical, at a    117 ps
                              clock gate)
Result                        not kept: hold cells     kept
                              and clock-pin slew
============================  =======================  =======================

Differences are from wide_10; every other kind moved by less than 0.02 mW.
The worst clock-pin slews above come from a plain timing run of the routed
netlist and SPEF at the typical corner, not from sign-off. The hold cells of
attempt 1 sat on scan inputs (468), on data inputs (244) and in chains
between them, where the later branches of the weaker tree met the 5% derates.

4 Result
--------

Attempt 2 is release 3.1 of the derivative. Its full load is 20.18 mW against
20.30 mW, idle 2.22 mW (11.0%) and partial load 6.04 mW (29.9%), with the
three runs' port activity as release 3.0's. Against release 1.3 at the same
10 ns (split again for this comparison), the standard cells stand 0.53 mW
higher: the clock-tree buffers 0.26 mW in ``clk`` (2.744 against 2.484 mW,
with leaves equal to release 1.3's, 1.473 against 1.469 mW), the repair
buffers 0.13 mW (2.993 against 2.861 mW), and every other kind less than
0.08 mW. The margin of 0.12 mW is thin: a change of the
derivative's layout must be measured again before it is kept. The whole
sign-off run signoff_13 of wide_11 gave SIGNOFF PASS with 30 checks passed:
setup +0.461 ns (SRAM read), hold +0.220 ns at the slow corner and +0.049 ns
at the fast one, shift +3.723 ns, worst transition 0.897 ns, clock pins at
most 115.2 ps, 210 routed hold cells, 33,390 cells placed, and every own
check passed. The sign-off command's own power split of that run gives
3.15 mW in the clock network, against 4.23 mW in release 3.0.
