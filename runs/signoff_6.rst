.. ============================================================================
.. signoff_6.rst : whole sign-off run of release 1.2
.. ============================================================================

Sign-off of release 1.2
=======================

1 Run
-----

The sign-off command was run whole with ``--record`` (``signoff run
signoff/mackay_emu.toml -j 8 --record``) on the layout of release 1.2, built by
``make layout views`` from the inputs of commit 0762a89 with the comment of
78ffcc2. It took 44 minutes and wrote the figures of ``mackay_emu`` to
``runs/signoff.csv``. The project's own checks were run on its netlist with
``make own-checks``. A clean clone of commit c45a0d1, whose later commits
connect the spare cells' supplies at placement and teach two own checks about
the spare flops, built a DEF byte for byte equal to this one in CI.

2 Results
---------

The sign-off command printed these lines, its notes left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        16 of 16 items passed, 293 s
   PASS  crossings    6 of 6 items passed, 310 s
   PASS  placement    3 of 3 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  antenna      1 of 1 items passed, 335 s
   PASS  frozen       4 of 4 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  parasitics   3 of 3 items passed, 372 s
   PASS  electrical   19 of 19 items passed, 372 s
   PASS  grid         7 of 7 items passed, 376 s
   PASS  slack        42 of 42 items passed, 379 s
   PASS  corners      12 of 12 items passed, 388 s
   PASS  power        4 of 4 items passed, 394 s
   PASS  macros       7 of 7 items passed, 420 s
   PASS  exceptions   3 of 3 items passed, 589 s
   PASS  constrained  19 of 19 items passed, 590 s
   PASS  clocks       16 of 16 items passed, 590 s
   PASS  sdc          23 of 23 items passed, 592 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 1005 s
   PASS  rtl          7 of 7 items passed, 1251 s
   PASS  lvs          10 of 10 items passed, 2040 s
   PASS  drc          3 of 3 items passed, 2613 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mackay_emu: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 99.4% of 5581 flops behind clock gates (target 90%, 32 spare flops apart) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/final/mackay_emu.v)
   scan_chains: 5581 scan flops and 32 spare flops, chain lengths 745 744 744 744 744 744 558 558, in the order of build/final/mackay_emu.scan_chains.txt, inverting chains []
   check_scan: PASS 8 chains shift exactly their lengths (745 744 744 744 744 744 558 558), nothing unknown (build/final/mackay_emu.v)
   check_power: PASS full load 19.66 mW (at most 20.30), idle 9.7%, partial 29.0% of it (parasitics build/final/mackay_emu.spef)

The frozen check held the ports, pins, pin order and outline of release 1.0
against ``flow/mackay_emu.floorplan.def``. The mutants check found two
survivors, the lost reset of the compute-side request synchronizer (as in
releases 1.0 and 1.1) and that of the read-done flag of one SRAM
(``tb/README.rst``, section 4). The rtl check proved 18,522 of 19,103 compare
points and rests the other 581 on 20,000 random cycles. The sign-off power
check gave 19.60 mW of standard-cell power at full load, against 22.47 mW
for release 1.0, and 2.82 mW of it in the clock network.

3 Timing paths
--------------

The run's timing reports (``build/signoff/mackay_emu/timing``) give the worst
paths below, with the launch and capture clock tree parts in full and the data
path shortened where marked. Delays are in ns and capacitances in fF.

Worst setup path of func at the slow corner (``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   Startpoint: u_strip1.g_beam[1].read_data[17]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_readout.mix_difference[15]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3  183.5907    0.3025    0.2482    0.2482 ^ clk (in)
        1   74.1722    0.1486    0.3533    0.6015 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_4)
        1   29.9565    0.1114    0.2534    0.8549 ^ clkbuf_2_2_0_clk/X (sg13g2_buf_2)
        3  167.8055    0.2784    0.3650    1.2199 ^ clkbuf_3_2__f_clk/X (sg13g2_buf_4)
        4  118.7031    0.2026    0.4209    1.6408 ^ clkbuf_4_4__f_clk/X (sg13g2_buf_4)
        1    5.1531    0.0533    0.1939    1.8347 ^ clkbuf_leaf_28_clk/X (sg13g2_buf_1)
        2   10.3716    0.0832    0.1835    2.0182 ^ u_strip1.g_beam[1].u_gate_read.u_cell/GCLK (sg13g2_slgcp_1)
        1   27.7226    0.1029    0.1926    2.2108 ^ clkbuf_1_1_0__00521_/X (sg13g2_buf_2)
        4   86.4267    0.1580    0.2775    2.4883 ^ clkbuf_2_1__f__00521_/X (sg13g2_buf_4)
        8   36.6758    0.1313    0.2617    2.7500 ^ clkbuf_leaf_8__00521_/X (sg13g2_buf_2)
                       0.1313    0.0020    2.7520 ^ u_strip1.g_beam[1].read_data[17]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2   48.0750    0.2596    0.5684    3.3205 v u_strip1.g_beam[1].read_data[17]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        1   82.2576    0.5274    0.5424    3.8629 ^ rebuffer10916/Y (sg13g2_inv_1)
        1  101.4229    0.3652    0.5156    4.3785 v rebuffer10917/Y (sg13g2_inv_2)
      ...   (33 cells of the data path left out)
        1    4.4241    0.0750    0.1333   10.3974 v _24603_/Y (sg13g2_nand2b_1)
                       0.0750    0.0003   10.3977 v u_readout.mix_difference[15]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                          10.3977   data arrival time
   
                                10.0000   10.0000   clock clk (rise edge)
                                 0.0000   10.0000   clock source latency
        3  183.5907    0.3025    0.2340   10.2340 ^ clk (in)
        2   97.6356    0.1728    0.3539   10.5880 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
        1   15.0129    0.1091    0.2134   10.8014 ^ clkbuf_2_1__f_clk/X (sg13g2_buf_1)
        6  170.0045    0.2820    0.3290   11.1303 ^ clkbuf_leaf_0_clk/X (sg13g2_buf_4)
        6  120.1586    0.2049    0.3902   11.5205 ^ clkbuf_4_2__f_clk/X (sg13g2_buf_4)
        1    8.7479    0.0733    0.1930   11.7135 ^ clkbuf_5_4__f_clk/X (sg13g2_buf_1)
        4   46.8765    0.0963    0.1878   11.9013 ^ clkbuf_leaf_39_clk/X (sg13g2_buf_4)
        1    7.5622    0.0670    0.1755   12.0768 ^ u_readout.u_gate_fade.u_cell/GCLK (sg13g2_slgcp_1)
        7   73.6316    0.1371    0.2154   12.2922 ^ clkbuf_0__00519_/X (sg13g2_buf_4)
        8   38.5937    0.1367    0.2275   12.5197 ^ clkbuf_leaf_1__00519_/X (sg13g2_buf_2)
                       0.1367    0.0024   12.5221 ^ u_readout.mix_difference[15]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   12.2221   clock uncertainty
                                 0.0000   12.2221   clock reconvergence pessimism
                                -0.3209   11.9012   library setup time
                                          11.9012   data required time
   -------------------------------------------------------------------------------------
                                          11.9012   data required time
                                         -10.3977   data arrival time
   -------------------------------------------------------------------------------------
                                           1.5035   slack (MET)

Worst hold path of func at the fast corner (``timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   Startpoint: u_bank_writer.g_beam[0].closing[22]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank_writer.g_beam[0].present$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3  146.9449    0.0970    0.0919    0.0919 ^ clk (in)
        2   78.3826    0.0672    0.1266    0.2185 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
        2   30.3912    0.0486    0.0939    0.3124 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_2)
        1   25.2272    0.0285    0.0768    0.3892 ^ clkbuf_3_0_0_clk/X (sg13g2_buf_4)
        5  154.9692    0.1078    0.1174    0.5066 ^ clkbuf_4_0__f_clk/X (sg13g2_buf_4)
        2   34.6612    0.0367    0.1240    0.6306 ^ clkbuf_leaf_7_clk/X (sg13g2_buf_4)
        4   32.3630    0.0326    0.0739    0.7045 ^ clkbuf_leaf_32_clk/X (sg13g2_buf_4)
        1    5.5190    0.0236    0.0660    0.7705 ^ u_bank_writer.g_beam[0].u_gate_closing.u_cell/GCLK (sg13g2_slgcp_1)
        6   39.8263    0.0366    0.0696    0.8400 ^ clkbuf_0__00645_/X (sg13g2_buf_4)
        2   13.7396    0.0419    0.0640    0.9040 ^ clkbuf_leaf_5__00645_/X (sg13g2_buf_1)
                       0.0420    0.0012    0.9052 ^ u_bank_writer.g_beam[0].closing[22]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2    7.1390    0.0275    0.1367    1.0419 v u_bank_writer.g_beam[0].closing[22]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                       0.0275    0.0002    1.0421 v u_bank_writer.g_beam[0].present$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           1.0421   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3  146.9449    0.0970    0.1016    0.1016 ^ clk (in)
        2   78.3826    0.0672    0.1399    0.2415 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
        2   30.3912    0.0486    0.1038    0.3453 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_2)
        2   78.6824    0.0640    0.1108    0.4561 ^ clkbuf_3_1__f_clk/X (sg13g2_buf_4)
        7  127.5362    0.0912    0.1447    0.6008 ^ clkbuf_leaf_1_clk/X (sg13g2_buf_4)
        2   16.7032    0.0260    0.1088    0.7097 ^ clkbuf_5_1__f_clk/X (sg13g2_buf_4)
        7   70.8958    0.0581    0.0928    0.8025 ^ clkbuf_leaf_34_clk/X (sg13g2_buf_4)
        1    4.8186    0.0226    0.0821    0.8846 ^ u_bank_writer.u_gate_flag.u_cell/GCLK (sg13g2_slgcp_1)
        6   58.7424    0.0491    0.0855    0.9701 ^ clkbuf_0__00552_/X (sg13g2_buf_4)
        3   12.6106    0.0253    0.0719    1.0420 ^ clkbuf_leaf_0__00552_/X (sg13g2_buf_2)
                       0.0254    0.0006    1.0426 ^ u_bank_writer.g_beam[0].present$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.0926   clock uncertainty
                                -0.0329    1.0598   clock reconvergence pessimism
                                -0.0935    0.9662   library hold time
                                           0.9662   data required time
   -------------------------------------------------------------------------------------
                                           0.9662   data required time
                                          -1.0421   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0759   slack (MET)

Worst setup path of shift at the slow corner (``timing/shift/slow_1p08V_125C/setup.rpt``), the bound on ``rst_n``, which starts at the port and has no clock tree part:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_bank_writer.g_beam[1].word_low[9]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1    4.8855    0.0355    0.0068    0.0068 ^ rst_n (in)
        1   29.2021    0.1933    0.2196    0.2264 ^ input1707/X (sg13g2_buf_1)
        6   75.0700    0.0824    0.2187    0.4451 ^ rebuffer2040/X (sg13g2_buf_8)
        2   15.4993    0.0840    0.2448    0.6898 ^ _21502_/X (sg13g2_mux2_2)
      ...   (25 cells of the data path left out)
        4   28.7786    0.1906    0.2912    6.7917 ^ fanout12978/X (sg13g2_buf_1)
                       0.1908    0.0033    6.7949 ^ u_bank_writer.g_beam[1].word_low[9]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           6.7949   data arrival time
   
                                10.0000   10.0000   max_delay
                                -0.2490    9.7510   library recovery time
                                           9.7510   data required time
   -------------------------------------------------------------------------------------
                                           9.7510   data required time
                                          -6.7949   data arrival time
   -------------------------------------------------------------------------------------
                                           2.9560   slack (MET)

Worst clocked setup path of shift at the slow corner, in the clk group of the same report:

.. code-block:: text

   Startpoint: tg_pri_strobe (input port clocked by clk)
   Endpoint: u_ctrl.strobe_q$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3  183.5907    0.3025    0.2587    0.2587 ^ clk (in)
        2   97.6356    0.1728    0.3912    0.6499 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
        2   35.4664    0.1286    0.2701    0.9200 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_2)
        2   96.9279    0.1677    0.3065    1.2265 ^ clkbuf_3_1__f_clk/X (sg13g2_buf_4)
        7  152.3519    0.2546    0.3929    1.6195 ^ clkbuf_leaf_1_clk/X (sg13g2_buf_4)
        2   18.5190    0.0642    0.2747    1.8941 ^ clkbuf_5_1__f_clk/X (sg13g2_buf_4)
        7   73.6867    0.1382    0.2355    2.1296 ^ clkbuf_leaf_34_clk/X (sg13g2_buf_4)
        1    4.5261    0.0511    0.1971    2.3267 ^ u_bank_writer.u_gate_flag.u_cell/GCLK (sg13g2_slgcp_1)
        6   67.9652    0.1281    0.2203    2.5470 ^ clkbuf_0__00552_/X (sg13g2_buf_4)
        2   14.6452    0.0651    0.1880    2.7350 ^ clkbuf_leaf_1__00552_/X (sg13g2_buf_2)
                       0.0651    0.0015    2.7366 ^ u_bank_writer.g_beam[1].word_valid$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                10.0000   12.7366 ^ input external delay
        2  175.8790    0.2907    0.2438   12.9804 ^ tg_pri_strobe (in)
        1    9.4407    0.1098    0.1653   13.1456 v rebuffer1855/Y (sg13g2_inv_1)
        1   86.4636    0.2780    0.2673   13.4130 ^ rebuffer1856/Y (sg13g2_inv_2)
        1   85.6405    0.2793    0.4267   13.8396 ^ input1752/X (sg13g2_buf_2)
                       0.2804    0.0151   13.8548 ^ u_ctrl.strobe_q$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                          13.8548   data arrival time
   
                                40.0000   40.0000   clock clk (rise edge)
                                 0.0000   40.0000   clock source latency
        3  183.5907    0.3025    0.2340   40.2340 ^ clk (in)
        2   97.6356    0.1728    0.3539   40.5880 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_4)
        2   35.4664    0.1286    0.2444   40.8324 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_2)
        2   96.9279    0.1677    0.2773   41.1097 ^ clkbuf_3_1__f_clk/X (sg13g2_buf_4)
        7  152.3519    0.2546    0.3555   41.4652 ^ clkbuf_leaf_1_clk/X (sg13g2_buf_4)
        1    3.9530    0.0490    0.1902   41.6555 ^ clkbuf_5_2__f_clk/X (sg13g2_buf_1)
        6   76.1124    0.2494    0.2557   41.9111 ^ clkbuf_leaf_36_clk/X (sg13g2_buf_2)
        5   42.9309    0.0960    0.2729   42.1840 ^ clkbuf_leaf_46_clk/X (sg13g2_buf_4)
        4   17.5633    0.1231    0.1833   42.3673 ^ clkbuf_leaf_56_clk/X (sg13g2_buf_1)
                       0.1231    0.0004   42.3677 ^ u_ctrl.strobe_q$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   42.0677   clock uncertainty
                                 0.0000   42.0677   clock reconvergence pessimism
                                -0.3877   41.6800   library setup time
                                          41.6800   data required time
   -------------------------------------------------------------------------------------
                                          41.6800   data required time
                                         -13.8548   data arrival time
   -------------------------------------------------------------------------------------
                                          27.8253   slack (MET)

Transition with the least slack against its limit, func at the slow corner (``timing/func/slow_1p08V_125C/max_slew.rpt``):

.. code-block:: text

   max slew
   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   _24215_/B                               1.000000    0.872927    0.127073 (MET)


4 Not checked
-------------

The record check compared nothing in this run, since it wrote the figures it
would compare with. The kit's extra DRC rules and its density rules were not
run, and the SRAMs are black boxes in DRC and LVS.
