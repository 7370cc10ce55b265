.. ============================================================================
.. utilization_grade.rst : utilization of the 125 MHz grade against its goal
.. ============================================================================

Utilization of the grade
========================

1 Cause
-------

The outline of release 1.0 was sized so that the planned cells fill it at
52.12% in whole rows and sites (block specification, section 10.2). The grade
of release 2.1 routed at 53.24% (sign-off figure ``utilisation_pct``: cells,
taps and SRAMs over the core of 5,212,600 um2). At the outline's goal the
standard cells may take 605,258 um2, 10.7% over the 546,931 um2 of the scan
netlist with its taps and spare cells. Release 2.1 took 663,562 um2, 21.3%
over it.

The growth was split by stage from the layout tools' area reports of a
rebuild of release 2.1 and by kind of cell from its routed DEF.

==========================================  ==============  ======================================
Stage                                       Area added      Main cells
==========================================  ==============  ======================================
Global placement with its timing repairs    70,469 um2      3,800 inverters, 2,600 buffers
Reset trees                                 about 10,000    buf_2 to buf_16 at a 0.2 ns aim
Repair after placement (kept buffers of     2,900 um2       slew, fanout and load of 2,200 nets
global placement repaired again)
Clock tree and repair after it              29,938 um2      1,061 buf_8 and 117 buf_16 leaves and
                                                            roots, 1,071 repair buffers
Repair on the global routes                 12,826 um2      769 buffers, 4,333 cells sized up
==========================================  ==============  ======================================

Global placement kept the buffers and sizes of its own timing passes, and
repair after placement planned the same nets again. With those dropped, repair
after placement adds about 48,000 um2 by itself: the fanout bound of 8 on over
500 nets, and the long wires from the centre to the SRAM strips, where each of
the 512 read-data nets takes two buf_4 repeaters over about 1.6 mm, at the
0.8 ns transition bound. Of the SRAMs' BIST inputs each keeps a tie cell of
its own (1,000 cells): the router adds them back where they are shared.

2 Trials
--------

Each trial was a whole layout of the grade, judged by the layout tools' design
area after each stage, and routed.

==========  ====================================================  ==============  ============================
Trial       Change                                                Design area     Outcome
==========  ====================================================  ==============  ============================
rebuild     release 2.1 as it stands                              2,775,131 um2   53.24%
exp1        rebuild, global placement keeping none of its         2,769,336       kept
            repairs
base        release 2.1's flow, RTL of release 2.2                2,776,082       53.26%
l125_2      base with exp1, shared ties, reset trees at 0.4 ns,   2,752,998       kept; the tie-low shares
            clock leaves resized, slack recovered on global                       were undone by the router
            routes
exp4        l125_2 with a planned scan_en tree and recovery       2,744,983       scan_en paths failed by 5 ns
            after the tree                                                        against the layout's bound
exp5        exp4 with scan_en bounded by 30 ns in layout          2,743,967       recovery after the tree gave
                                                                                  nothing
exp6        exp5 without recovery after the tree                  2,744,034       its scan_en clusters left
                                                                                  hops of 1.8 mm at 1.6 ns
                                                                                  slew; not kept
l125_4      l125_2 with hold repair on the global routes for      2,750,354       52.76%; the routed repair
            misses only                                                           then padded 239 hold ends
signoff_15  l125_4 with the routed layout's hold mended on sign-  2,748,629       kept: 52.73%
            off's view (one endpoint)
==========  ====================================================  ==============  ============================

Repair after placement was also run alone on the placed database with no slew
margin (2,717,426 um2 against 2,712,546 with the 10% margin) and without
buf_1 and inv_1 (2,708,610 and 2,710,307 against 2,707,211): neither gave
less area. Synthesis without kept registers gave the same 5,593 flops and a
larger netlist.

3 Result
--------

The routed grade of the record run signoff_15, with every kept change, stands
at 52.73% (637,059 um2 of cells, sign-off's count), setup +0.145 ns at the
slow corner and hold +0.023 ns at the fast one, with electrical, clock,
crossing and placement checks passing. It stays 0.61 points over the goal, and the row
``mackay_emu_125:goals:utilisation_pct`` in ``signoff/pending`` keeps the miss
open: the grade is not signed off for utilization. The derivative, at 51.85%,
meets the same goal.

The figure is limited by the repeaters of the transport to the SRAM strips
and the fanout trees that the 0.8 ns transition bound asks for, which the
outline's 52% did not plan. A layout within the goal would need fewer or
shorter long wires, which the floorplan of release 1.0 fixes, or fewer cells
in the netlist.
