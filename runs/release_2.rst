.. ============================================================================
.. release_2.rst : release 1.1 from a clean checkout
.. ============================================================================

Release 1.1
===========

1 Run
-----

Release 1.1 is commit 0e58236. A clean clone of that commit, with an empty
build folder, was built and signed off by one command::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, built the layout of release 1.0 with its views and
picture, ran ``signoff run signoff/mackay_emu.toml -j 8 --release`` and the
project's own checks on it, and then applied the ECO of release 1.1 to a copy
of that database, built its views and picture, and ran ``signoff run
signoff/mackay_emu_eco.toml -j 8 --release`` and the own checks on the ECO's
netlist (``make own-checks RELEASE=1.1``). The whole run took 118 minutes on
8 threads and ended with exit status 0.

2 Release 1.0
-------------

The sign-off command printed these lines for release 1.0:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  placement    3 of 3 items passed, 247 s
   PASS  crossings    6 of 6 items passed, 248 s
   PASS  antenna      1 of 1 items passed, 288 s
   PASS  grid         7 of 7 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   19 of 19 items passed, 335 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  corners      12 of 12 items passed, 362 s
   PASS  power        4 of 4 items passed, 394 s
   PASS  macros       7 of 7 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  constrained  19 of 19 items passed, 559 s
   PASS  exceptions   3 of 3 items passed, 559 s
   PASS  clocks       16 of 16 items passed, 559 s
   PASS  sdc          23 of 23 items passed, 562 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  routing      6 of 6 items passed, 855 s
   PASS  rtl          7 of 7 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1159 s
   PASS  lvs          10 of 10 items passed, 2214 s
   PASS  drc          3 of 3 items passed, 2747 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mackay_emu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 98.2% of 5579 flops behind clock gates (target 90%) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/final/mackay_emu.v)
   check_scan: PASS 8 chains shift exactly their lengths (744 744 744 744 744 743 558 558), nothing unknown (build/final/mackay_emu.v)
   power: SRAMs     workload 1.240 mW  partial 0.308 mW  idle 0.007 mW (not judged)
   check_power: PASS idle 13.4%, partial 31.8% of full load 22.56 mW (parasitics build/final/mackay_emu.spef)

Each of the 93 figures of this run's report equals that of the release run of
release 1.0 (``runs/release_1.rst``), but for one run time, and the DEF and
``view_figures.txt`` are the same files as those of the working build. The
worst paths and transitions that the two runs' timing reports give are the
same, line for line, so they are quoted once, in ``runs/release_1.rst``.

3 Release 1.1
-------------

The sign-off command printed these lines for release 1.1:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  placement    3 of 3 items passed, 308 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  bench        16 of 16 items passed, 389 s
   PASS  antenna      1 of 1 items passed, 440 s
   PASS  crossings    6 of 6 items passed, 480 s
   PASS  macros       7 of 7 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 528 s
   PASS  parasitics   3 of 3 items passed, 532 s
   PASS  electrical   19 of 19 items passed, 533 s
   PASS  slack        42 of 42 items passed, 551 s
   PASS  corners      12 of 12 items passed, 561 s
   PASS  power        4 of 4 items passed, 660 s
   PASS  exceptions   3 of 3 items passed, 718 s
   PASS  constrained  19 of 19 items passed, 730 s
   PASS  clocks       16 of 16 items passed, 733 s
   PASS  sdc          23 of 23 items passed, 740 s
   PASS  frozen       7 of 7 items passed, 796 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  routing      6 of 6 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1157 s
   PASS  rtl          7 of 7 items passed, 1159 s
   PASS  lvs          10 of 10 items passed, 2679 s
   PASS  drc          3 of 3 items passed, 3217 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mackay_emu-eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 98.2% of 5579 flops behind clock gates (target 90%) in build/eco/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles (build/eco/final/mackay_emu.v)
   check_scan: PASS 8 chains shift exactly their lengths (744 744 744 744 744 743 558 558), nothing unknown (build/eco/final/mackay_emu.v)
   power: SRAMs     workload 1.240 mW  partial 0.308 mW  idle 0.007 mW (not judged)
   check_power: PASS idle 13.4%, partial 31.9% of full load 22.56 mW (parasitics build/eco/final/mackay_emu.spef)

The ECO added 675 buffers, and the frozen check counted 675 cells added, none
resized, moved or removed, and 1,474 nets rerouted, as in run eco_1. Each of
the 98 figures of this run's report equals that of the working run signoff_5
(``runs/signoff_5.rst``), but for one run time, and the record check held all
18 recorded figures. The ECO's DEF, ``view_figures.txt`` and picture are the
same files as those of the working build, which ``doc/integration.rst`` and
the README quote.

4 Timing paths of release 1.1
-----------------------------

This run's timing reports of release 1.1
(``build/signoff/mackay_emu-eco/timing``) give the worst paths below, with
the launch and capture clock tree parts in full and the data path shortened
where marked. Delays are in ns and capacitances in fF. They are the same as
those of run signoff_5.

Worst setup path of func at the slow corner
(``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   Startpoint: u_strip1.g_beam[1].read_data[56]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_readout.mix_difference[15]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   26.5194    0.0650    0.0384    0.0384 ^ clk (in)
        2  112.9263    0.1069    0.1622    0.2005 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2   98.3602    0.0977    0.2400    0.4406 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_8)
        2  109.5383    0.1055    0.2233    0.6639 ^ clkbuf_2_3_0_clk/X (sg13g2_buf_8)
        3  112.5774    0.1089    0.2494    0.9133 ^ clkbuf_3_6__f_clk/X (sg13g2_buf_8)
        2  122.1715    0.1161    0.2287    1.1420 ^ clkbuf_leaf_5_clk/X (sg13g2_buf_8)
        1    3.1529    0.0434    0.2090    1.3510 ^ u_strip1.g_beam[1].u_gate_read.u_cell/GCLK (sg13g2_slgcp_1)
        2   23.7873    0.0903    0.1589    1.5098 ^ clkbuf_0__00520_/X (sg13g2_buf_2)
        2   22.0497    0.0858    0.1859    1.6957 ^ clkbuf_2_0_0__00520_/X (sg13g2_buf_2)
        3   24.4914    0.0636    0.1891    1.8848 ^ clkbuf_3_1__f__00520_/X (sg13g2_buf_4)
        3   11.4737    0.0539    0.1450    2.0299 ^ clkbuf_leaf_6__00520_/X (sg13g2_buf_2)
                       0.0539    0.0005    2.0304 ^ u_strip1.g_beam[1].read_data[56]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
        2  169.2074    0.4570    0.7082    2.7386 v u_strip1.g_beam[1].read_data[56]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        1  121.7366    0.6308    0.7313    3.4699 v load_slew10872/X (sg13g2_buf_1)
        1   50.2858    0.7213    0.8707    4.3406 ^ _25398_/Y (sg13g2_a22oi_1)
        1  331.2667    0.2320    0.4229    4.7635 ^ rebuffer9535/X (sg13g2_buf_8)
        5   72.0026    0.4143    0.7867    5.5501 v remap9825/Y (sg13g2_nand2_2)
        1    3.5568    0.1185    0.2040    5.7541 ^ remap9863/Y (sg13g2_nor2_1)
      ...   (26 cells of the data path left out)
        1    3.2402    0.0675    0.0992   10.1400 v _26193_/Y (sg13g2_o21ai_1)
                       0.0675    0.0001   10.1402 v u_readout.mix_difference[15]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                          10.1402   data arrival time
   
                                10.0000   10.0000   clock clk (rise edge)
                                 0.0000   10.0000   clock source latency
        1   26.5194    0.0650    0.0347   10.0347 ^ clk (in)
        2  112.9263    0.1069    0.1467   10.1814 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2  150.9386    0.1362    0.2286   10.4101 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_8)
        2   52.2274    0.0649    0.2512   10.6612 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        2   49.8140    0.0580    0.1406   10.8018 ^ clkbuf_3_3_0_clk/X (sg13g2_buf_8)
        2   93.1218    0.0918    0.1475   10.9492 ^ clkbuf_4_4_0_clk/X (sg13g2_buf_8)
        1    9.8128    0.0319    0.1504   11.0996 ^ clkbuf_5_5_0_clk/X (sg13g2_buf_8)
        1   11.5588    0.0305    0.0932   11.1928 ^ clkbuf_6_2__f_clk/X (sg13g2_buf_8)
        7   85.4535    0.0850    0.1304   11.3232 ^ clkbuf_leaf_36_clk/X (sg13g2_buf_8)
        1    8.5865    0.0729    0.1793   11.5026 ^ u_readout.u_gate_choice.u_cell/GCLK (sg13g2_slgcp_1)
        3   38.2842    0.0500    0.1298   11.6324 ^ clkbuf_0__00518_/X (sg13g2_buf_8)
        5   44.3764    0.0537    0.1215   11.7539 ^ clkbuf_2_1__f__00518_/X (sg13g2_buf_8)
        8   59.1207    0.0647    0.1350   11.8889 ^ clkbuf_leaf_6__00518_/X (sg13g2_buf_8)
                       0.0650    0.0032   11.8921 ^ u_readout.mix_difference[15]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   11.5921   clock uncertainty
                                 0.0191   11.6112   clock reconvergence pessimism
                                -0.3429   11.2684   library setup time
                                          11.2684   data required time
   -------------------------------------------------------------------------------------
                                          11.2684   data required time
                                         -10.1402   data arrival time
   -------------------------------------------------------------------------------------
                                           1.1282   slack (MET)

Worst hold path of func at the fast corner
(``timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   Startpoint: u_fd_filter.operand_coef[0][11]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_ctrl.active_stored[20]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   23.7846    0.0256    0.0147    0.0147 ^ clk (in)
        2   94.6237    0.0316    0.0505    0.0652 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2   83.1789    0.0328    0.1006    0.1658 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_8)
        2   86.7272    0.0304    0.0856    0.2514 ^ clkbuf_2_2_0_clk/X (sg13g2_buf_8)
        1   11.0815    0.0160    0.0917    0.3432 ^ clkbuf_3_5__f_clk/X (sg13g2_buf_8)
        3   82.3137    0.0342    0.0502    0.3933 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
        1   11.6396    0.0388    0.0893    0.4826 ^ u_fd_filter.u_gate_operand.u_cell/GCLK (sg13g2_slgcp_1)
        4   99.2864    0.0417    0.0639    0.5465 ^ clkbuf_0__00567_/X (sg13g2_buf_8)
        2   63.7005    0.0539    0.1034    0.6499 ^ clkbuf_2_0_0__00567_/X (sg13g2_buf_4)
        5   78.2904    0.0354    0.0718    0.7218 ^ clkbuf_3_1__f__00567_/X (sg13g2_buf_8)
        8   59.1678    0.0281    0.0666    0.7884 ^ clkbuf_leaf_8__00567_/X (sg13g2_buf_8)
                       0.0291    0.0039    0.7922 ^ u_fd_filter.operand_coef[0][11]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2   10.0154    0.0331    0.1376    0.9298 v u_fd_filter.operand_coef[0][11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        1    3.6070    0.0151    0.0439    0.9737 v hold10218/X (sg13g2_buf_1)
                       0.0151    0.0002    0.9740 v u_ctrl.active_stored[20]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           0.9740   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   23.7846    0.0256    0.0163    0.0163 ^ clk (in)
        2   94.6237    0.0316    0.0558    0.0721 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2  124.4905    0.0352    0.1137    0.1858 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_8)
        2   46.9316    0.0272    0.1464    0.3322 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        2   60.6058    0.0283    0.0699    0.4021 ^ clkbuf_3_2_0_clk/X (sg13g2_buf_8)
        3  106.3491    0.0356    0.0689    0.4710 ^ clkbuf_4_3__f_clk/X (sg13g2_buf_8)
        1    6.5224    0.0194    0.1127    0.5837 ^ clkbuf_leaf_10_clk/X (sg13g2_buf_4)
        1   11.2295    0.0372    0.0777    0.6615 ^ u_ctrl.u_gate_active.u_cell/GCLK (sg13g2_slgcp_1)
        4   62.7400    0.0295    0.0643    0.7257 ^ clkbuf_0__00571_/X (sg13g2_buf_8)
        3   78.6834    0.0316    0.0666    0.7923 ^ clkbuf_2_2_0__00571_/X (sg13g2_buf_8)
        7   50.5069    0.0262    0.0892    0.8815 ^ clkbuf_4_9__f__00571_/X (sg13g2_buf_8)
        4   21.9954    0.0258    0.0748    0.9563 ^ clkbuf_leaf_66__00571_/X (sg13g2_buf_4)
                       0.0258    0.0011    0.9574 ^ u_ctrl.active_stored[20]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.0074   clock uncertainty
                                -0.0069    1.0006   clock reconvergence pessimism
                                -0.0910    0.9095   library hold time
                                           0.9095   data required time
   -------------------------------------------------------------------------------------
                                           0.9095   data required time
                                          -0.9740   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0644   slack (MET)

Worst setup path of shift at the slow corner
(``timing/shift/slow_1p08V_125C/setup.rpt``), the bound on ``rst_n``, which
starts at the port and has no clock tree part:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_strip0.g_beam[2].address[2]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1    5.4469    0.0362    0.0076    0.0076 ^ rst_n (in)
        6  121.2802    0.3918    0.3608    0.3683 ^ input1707/X (sg13g2_buf_2)
        1   11.1005    0.0986    0.3673    0.7357 ^ _22178_/X (sg13g2_mux2_1)
        4   98.4883    0.1400    0.1570    0.8926 v rebuffer7175/Y (sg13g2_inv_4)
      ...   (23 cells of the data path left out)
        4   24.2019    0.1629    0.2714    6.8289 ^ fanout10712/X (sg13g2_buf_1)
                       0.1629    0.0011    6.8300 ^ u_strip0.g_beam[2].address[2]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           6.8300   data arrival time
   
                                10.0000   10.0000   max_delay
                                -0.2505    9.7495   library recovery time
                                           9.7495   data required time
   -------------------------------------------------------------------------------------
                                           9.7495   data required time
                                          -6.8300   data arrival time
   -------------------------------------------------------------------------------------
                                           2.9195   slack (MET)

Worst clocked setup path of shift at the slow corner, in the clk group of the
same report:

.. code-block:: text

   Startpoint: u_fd_filter.operand_i[1][6]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[3] (output port clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   26.5194    0.0650    0.0384    0.0384 ^ clk (in)
        2  112.9263    0.1069    0.1622    0.2005 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2   98.3602    0.0977    0.2400    0.4406 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_8)
        2  105.4952    0.1020    0.2169    0.6575 ^ clkbuf_2_2_0_clk/X (sg13g2_buf_8)
        1   10.3518    0.0339    0.1982    0.8557 ^ clkbuf_3_5__f_clk/X (sg13g2_buf_8)
        3   94.8956    0.0933    0.1459    1.0016 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
        1   11.0621    0.0876    0.2240    1.2257 ^ u_fd_filter.u_gate_operand.u_cell/GCLK (sg13g2_slgcp_1)
        4  119.9377    0.1136    0.1957    1.4214 ^ clkbuf_0__00567_/X (sg13g2_buf_8)
        3   75.0362    0.1405    0.2808    1.7022 ^ clkbuf_2_2_0__00567_/X (sg13g2_buf_4)
        7   66.6291    0.0735    0.2012    1.9034 ^ clkbuf_3_4__f__00567_/X (sg13g2_buf_8)
        4   18.2039    0.0737    0.1720    2.0754 ^ clkbuf_leaf_27__00567_/X (sg13g2_buf_2)
                       0.0737    0.0009    2.0763 ^ u_fd_filter.operand_i[1][6]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        4   29.4146    0.2015    0.4692    2.5455 ^ u_fd_filter.operand_i[1][6]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        6   34.3572    0.2258    0.3221    2.8676 ^ rebuffer8119/X (sg13g2_buf_1)
        1  114.7302    0.7265    0.6796    3.5472 ^ load_slew11156/X (sg13g2_buf_1)
        1  122.8489    0.3982    0.6339    4.1811 ^ rebuffer2644/X (sg13g2_buf_2)
        1   31.5201    0.2096    0.4096    4.5907 ^ output1818/X (sg13g2_buf_1)
                       0.2097    0.0028    4.5935 ^ scan_out[3] (out)
                                           4.5935   data arrival time
   
                                40.0000   40.0000   clock clk (rise edge)
                                 0.0000   40.0000   clock source latency
        1   26.5194    0.0650    0.0384   40.0384 ^ clk (in)
        2  112.9263    0.1069    0.1622   40.2005 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2  150.9386    0.1362    0.2527   40.4532 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_8)
        2   52.2274    0.0649    0.2776   40.7308 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        2   49.8140    0.0580    0.1554   40.8862 ^ clkbuf_3_3_0_clk/X (sg13g2_buf_8)
        2   93.1218    0.0918    0.1630   41.0492 ^ clkbuf_4_4_0_clk/X (sg13g2_buf_8)
        1   13.9776    0.0352    0.1797   41.2288 ^ clkbuf_5_4__f_clk/X (sg13g2_buf_8)
        2   51.6411    0.0587    0.1294   41.3582 ^ clkbuf_leaf_20_clk/X (sg13g2_buf_8)
        1    9.4638    0.0778    0.1865   41.5448 ^ u_readout.u_gate_descriptor.u_cell/GCLK (sg13g2_slgcp_1)
        6  149.0699    0.1362    0.2061   41.7509 ^ clkbuf_0__00566_/X (sg13g2_buf_8)
        6   52.4676    0.0626    0.1886   41.9395 ^ clkbuf_3_2__f__00566_/X (sg13g2_buf_8)
        4   20.8103    0.0582    0.1730   42.1126 ^ clkbuf_leaf_11__00566_/X (sg13g2_buf_4)
                       0.0582    0.0015   42.1141 ^ u_readout.line_extent[65]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   41.8141   clock uncertainty
                                 0.0000   41.8141   clock reconvergence pessimism
                               -10.0000   31.8141   output external delay
                                          31.8141   data required time
   -------------------------------------------------------------------------------------
                                          31.8141   data required time
                                          -4.5935   data arrival time
   -------------------------------------------------------------------------------------
                                          27.2206   slack (MET)

Transition with the least slack against its limit, func at the slow corner
(``timing/func/slow_1p08V_125C/max_slew.rpt``):

.. code-block:: text

   max slew
   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   load_slew11378/A                        1.000000    0.938699    0.061301 (MET)


5 Timing before and after the ECO
---------------------------------

The table below gives the main timing figures of the two sign-off runs of
this release run.

================================  =============  =============
Figure                            Release 1.0    Release 1.1
================================  =============  =============
Setup slack, func, slow           +1.179 ns      +1.128 ns
Hold slack, func, slow            +0.308 ns      +0.309 ns
Hold slack, func, fast            +0.064 ns      +0.064 ns
Setup slack, shift, slow          +2.922 ns      +2.919 ns
Worst transition, slow corner     1.70 ns        0.939 ns
Pins over 1.0 ns, slow corner     1,189          0
================================  =============  =============

The transitions of release 1.0 were timed by the ECO against the bound of
release 1.1, since release 1.0's constraints set none (``runs/eco_1.rst``).

6 Not run
---------

A release of over 10,000 cells leaves out the kit's extra DRC rules. The
density rules were not run, and the GDS holds no metal fill. No ATPG was run.
Power was computed at the typical corner only, and the SRAMs' share rests on
their Liberty power tables.
