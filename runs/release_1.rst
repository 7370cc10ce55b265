.. ============================================================================
.. release_1.rst : release 1.0 from a clean checkout
.. ============================================================================

Release 1.0
===========

1 Run
-----

Release 1.0 is commit 711bf52. A clean clone of that commit, with an empty
build folder, was built and signed off by one command::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, built the layout, the hand-off views and the picture,
ran ``signoff run signoff/mackay_emu.toml -j 8 --release``, and then the
project's own checks (``make own-checks``). The whole run took 47 minutes on
8 threads and ended with exit status 0.

2 Results
---------

The sign-off command printed these lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  crossings    6 of 6 items passed, 272 s
   PASS  placement    3 of 3 items passed, 320 s
   PASS  bench        16 of 16 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  antenna      1 of 1 items passed, 359 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  parasitics   3 of 3 items passed, 447 s
   PASS  electrical   19 of 19 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  macros       7 of 7 items passed, 474 s
   PASS  slack        42 of 42 items passed, 474 s
   PASS  corners      12 of 12 items passed, 482 s
   PASS  power        4 of 4 items passed, 489 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  constrained  19 of 19 items passed, 628 s
   PASS  exceptions   3 of 3 items passed, 628 s
   PASS  sdc          23 of 23 items passed, 630 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  routing      6 of 6 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  lvs          10 of 10 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 2336 s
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
   check_power: PASS idle 13.4%, partial 31.8% of full load 22.56 mW (parasitics build/final/mackay_emu.spef)
   power: SRAMs     workload 1.240 mW  partial 0.308 mW  idle 0.007 mW (not judged)

Each of the 93 figures of the release run's report equals that of the working
run on route_10 (``runs/signoff_4.rst``), but for one run time, and the record
check held all 18 recorded figures.
The views and ``view_figures.txt`` that ``doc/integration.rst`` quotes are
those of this run, and the picture it drew equals ``doc/layout.png``.

3 Timing paths
--------------

The release run's timing reports (``build/signoff/mackay_emu/timing``) give
the worst paths below, with the launch and capture clock tree parts in full
and the data path shortened where marked. Delays are in ns and capacitances in
fF.

Worst setup path of func at the slow corner
(``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   Startpoint: u_readout.g_delay[8].held[5]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_readout.mix_difference[33]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   26.5194    0.0650    0.0384    0.0384 ^ clk (in)
        2  112.9255    0.1069    0.1622    0.2005 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2  150.9512    0.1362    0.2527    0.4532 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_8)
        2   52.1772    0.0649    0.2776    0.7308 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        2   49.7956    0.0580    0.1553    0.8861 ^ clkbuf_3_3_0_clk/X (sg13g2_buf_8)
        2   54.0471    0.0614    0.1479    1.0340 ^ clkbuf_4_5__f_clk/X (sg13g2_buf_8)
        1    5.4302    0.0497    0.1344    1.1684 ^ clkbuf_leaf_11_clk/X (sg13g2_buf_1)
        1    8.8354    0.0740    0.1742    1.3426 ^ u_readout.g_delay[8].u_gate_delay.u_cell/GCLK (sg13g2_slgcp_1)
        2   82.8709    0.0842    0.1627    1.5053 ^ clkbuf_0__00519_/X (sg13g2_buf_8)
        3  151.1722    0.1390    0.2331    1.7384 ^ clkbuf_2_0_0__00519_/X (sg13g2_buf_8)
        2   24.1171    0.1617    0.2891    2.0275 ^ clkbuf_3_2__f__00519_/X (sg13g2_buf_1)
        1    3.2374    0.0411    0.1611    2.1886 ^ clkbuf_leaf_6__00519_/X (sg13g2_buf_1)
                       0.0411    0.0001    2.1887 ^ u_readout.g_delay[8].held[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
        5   32.0090    0.1257    0.4432    2.6320 v u_readout.g_delay[8].held[5]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        3   61.1920    0.2093    0.2297    2.8617 ^ _25395_/Y (sg13g2_nand2_2)
        8   45.7245    0.2566    0.3371    3.1988 v rebuffer4593/Y (sg13g2_inv_1)
        3   86.6972    0.2121    0.2374    3.4363 ^ _25406_/Y (sg13g2_inv_4)
        6   95.6409    0.1620    0.2380    3.6743 v rebuffer4591/Y (sg13g2_inv_4)
        1  118.2148    1.5339    1.2669    4.9412 ^ _25909_/Y (sg13g2_a22oi_1)
      ...   (22 cells of the data path left out)
        1    4.9046    0.0525    0.2180   10.1612 v _26329_/X (sg13g2_a21o_1)
                       0.0525    0.0003   10.1615 v u_readout.mix_difference[33]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                                          10.1615   data arrival time
   
                                10.0000   10.0000   clock clk (rise edge)
                                 0.0000   10.0000   clock source latency
        1   26.5194    0.0650    0.0347   10.0347 ^ clk (in)
        2  112.9255    0.1069    0.1467   10.1814 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2  150.9512    0.1362    0.2286   10.4101 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_8)
        2   52.1772    0.0649    0.2511   10.6612 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        2   49.7956    0.0580    0.1405   10.8017 ^ clkbuf_3_3_0_clk/X (sg13g2_buf_8)
        2   93.1023    0.0918    0.1475   10.9492 ^ clkbuf_4_4_0_clk/X (sg13g2_buf_8)
        1    9.8128    0.0319    0.1504   11.0996 ^ clkbuf_5_5_0_clk/X (sg13g2_buf_8)
        1   11.5588    0.0305    0.0932   11.1927 ^ clkbuf_6_2__f_clk/X (sg13g2_buf_8)
        7   85.4535    0.0850    0.1304   11.3232 ^ clkbuf_leaf_36_clk/X (sg13g2_buf_8)
        1    8.5865    0.0729    0.1793   11.5025 ^ u_readout.u_gate_choice.u_cell/GCLK (sg13g2_slgcp_1)
        3   38.2842    0.0500    0.1298   11.6323 ^ clkbuf_0__00518_/X (sg13g2_buf_8)
        5   44.3764    0.0537    0.1215   11.7538 ^ clkbuf_2_1__f__00518_/X (sg13g2_buf_8)
        8   59.1207    0.0647    0.1350   11.8889 ^ clkbuf_leaf_6__00518_/X (sg13g2_buf_8)
                       0.0650    0.0033   11.8921 ^ u_readout.mix_difference[33]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                                -0.3000   11.5921   clock uncertainty
                                 0.0844   11.6765   clock reconvergence pessimism
                                -0.3356   11.3409   library setup time
                                          11.3409   data required time
   -------------------------------------------------------------------------------------
                                          11.3409   data required time
                                         -10.1615   data arrival time
   -------------------------------------------------------------------------------------
                                           1.1795   slack (MET)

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
        2   94.6230    0.0316    0.0505    0.0652 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2   83.1789    0.0328    0.1006    0.1658 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_8)
        2   86.6684    0.0304    0.0856    0.2514 ^ clkbuf_2_2_0_clk/X (sg13g2_buf_8)
        1   11.0815    0.0160    0.0917    0.3431 ^ clkbuf_3_5__f_clk/X (sg13g2_buf_8)
        3   82.3347    0.0343    0.0502    0.3933 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
        1   11.6396    0.0388    0.0893    0.4826 ^ u_fd_filter.u_gate_operand.u_cell/GCLK (sg13g2_slgcp_1)
        4   99.2579    0.0417    0.0639    0.5465 ^ clkbuf_0__00567_/X (sg13g2_buf_8)
        2   63.6909    0.0539    0.1034    0.6499 ^ clkbuf_2_0_0__00567_/X (sg13g2_buf_4)
        5   78.2981    0.0354    0.0718    0.7217 ^ clkbuf_3_1__f__00567_/X (sg13g2_buf_8)
        8   59.1399    0.0281    0.0666    0.7883 ^ clkbuf_leaf_8__00567_/X (sg13g2_buf_8)
                       0.0291    0.0039    0.7921 ^ u_fd_filter.operand_coef[0][11]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2   10.0154    0.0331    0.1376    0.9297 v u_fd_filter.operand_coef[0][11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        1    3.6070    0.0151    0.0439    0.9736 v hold10218/X (sg13g2_buf_1)
                       0.0151    0.0002    0.9739 v u_ctrl.active_stored[20]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           0.9739   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   23.7846    0.0256    0.0163    0.0163 ^ clk (in)
        2   94.6230    0.0316    0.0558    0.0721 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2  124.5003    0.0352    0.1137    0.1858 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_8)
        2   46.8922    0.0272    0.1464    0.3322 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        2   60.5517    0.0283    0.0699    0.4021 ^ clkbuf_3_2_0_clk/X (sg13g2_buf_8)
        3  106.4183    0.0357    0.0689    0.4710 ^ clkbuf_4_3__f_clk/X (sg13g2_buf_8)
        1    6.5318    0.0194    0.1127    0.5837 ^ clkbuf_leaf_10_clk/X (sg13g2_buf_4)
        1   11.2346    0.0372    0.0778    0.6615 ^ u_ctrl.u_gate_active.u_cell/GCLK (sg13g2_slgcp_1)
        4   62.7242    0.0295    0.0643    0.7257 ^ clkbuf_0__00571_/X (sg13g2_buf_8)
        3   78.7030    0.0316    0.0666    0.7923 ^ clkbuf_2_2_0__00571_/X (sg13g2_buf_8)
        7   50.5242    0.0262    0.0892    0.8815 ^ clkbuf_4_9__f__00571_/X (sg13g2_buf_8)
        4   21.9855    0.0258    0.0748    0.9563 ^ clkbuf_leaf_66__00571_/X (sg13g2_buf_4)
                       0.0258    0.0011    0.9574 ^ u_ctrl.active_stored[20]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.0074   clock uncertainty
                                -0.0069    1.0006   clock reconvergence pessimism
                                -0.0910    0.9095   library hold time
                                           0.9095   data required time
   -------------------------------------------------------------------------------------
                                           0.9095   data required time
                                          -0.9739   data arrival time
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
        4   98.5344    0.1401    0.1570    0.8927 v rebuffer7175/Y (sg13g2_inv_4)
      ...   (23 cells of the data path left out)
        4   24.2239    0.1630    0.2715    6.8265 ^ fanout10712/X (sg13g2_buf_1)
                       0.1630    0.0011    6.8276 ^ u_strip0.g_beam[2].address[2]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           6.8276   data arrival time
   
                                10.0000   10.0000   max_delay
                                -0.2506    9.7494   library recovery time
                                           9.7494   data required time
   -------------------------------------------------------------------------------------
                                           9.7494   data required time
                                          -6.8276   data arrival time
   -------------------------------------------------------------------------------------
                                           2.9218   slack (MET)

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
        2  112.9255    0.1069    0.1622    0.2005 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2   98.3602    0.0977    0.2400    0.4406 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_8)
        2  105.4203    0.1019    0.2169    0.6575 ^ clkbuf_2_2_0_clk/X (sg13g2_buf_8)
        1   10.3518    0.0339    0.1981    0.8556 ^ clkbuf_3_5__f_clk/X (sg13g2_buf_8)
        3   94.9223    0.0934    0.1459    1.0015 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
        1   11.0621    0.0876    0.2240    1.2256 ^ u_fd_filter.u_gate_operand.u_cell/GCLK (sg13g2_slgcp_1)
        4  119.9016    0.1135    0.1957    1.4212 ^ clkbuf_0__00567_/X (sg13g2_buf_8)
        3   75.0362    0.1405    0.2808    1.7020 ^ clkbuf_2_2_0__00567_/X (sg13g2_buf_4)
        7   66.6291    0.0735    0.2012    1.9032 ^ clkbuf_3_4__f__00567_/X (sg13g2_buf_8)
        4   18.2039    0.0737    0.1720    2.0752 ^ clkbuf_leaf_27__00567_/X (sg13g2_buf_2)
                       0.0737    0.0009    2.0762 ^ u_fd_filter.operand_i[1][6]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        4   29.4146    0.2015    0.4692    2.5453 ^ u_fd_filter.operand_i[1][6]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        6  146.1874    0.9228    0.8119    3.3572 ^ rebuffer8119/X (sg13g2_buf_1)
        1  122.8489    0.3995    0.6828    4.0400 ^ rebuffer2644/X (sg13g2_buf_2)
        1   31.5201    0.2097    0.4099    4.4499 ^ output1818/X (sg13g2_buf_1)
                       0.2097    0.0028    4.4527 ^ scan_out[3] (out)
                                           4.4527   data arrival time
   
                                40.0000   40.0000   clock clk (rise edge)
                                 0.0000   40.0000   clock source latency
        1   26.5194    0.0650    0.0384   40.0384 ^ clk (in)
        2  112.9255    0.1069    0.1622   40.2005 ^ clkbuf_0_clk/X (sg13g2_buf_8)
        2   98.3602    0.0977    0.2400   40.4406 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_8)
        2  105.4203    0.1019    0.2169   40.6575 ^ clkbuf_2_2_0_clk/X (sg13g2_buf_8)
        1   10.3518    0.0339    0.1981   40.8556 ^ clkbuf_3_5__f_clk/X (sg13g2_buf_8)
        3   94.9223    0.0934    0.1459   41.0015 ^ clkbuf_leaf_4_clk/X (sg13g2_buf_8)
        2   37.4466    0.0502    0.1790   41.1805 ^ clkbuf_leaf_13_clk/X (sg13g2_buf_8)
        1    9.7347    0.0793    0.1832   41.3637 ^ u_fd_filter.u_gate_product.u_cell/GCLK (sg13g2_slgcp_1)
        3  100.0648    0.0972    0.1815   41.5452 ^ clkbuf_0__00564_/X (sg13g2_buf_8)
        4  105.7844    0.1025    0.2070   41.7522 ^ clkbuf_2_2_0__00564_/X (sg13g2_buf_8)
        5   43.2473    0.0543    0.1746   41.9268 ^ clkbuf_3_8__f__00564_/X (sg13g2_buf_8)
        8   35.5617    0.0787    0.1851   42.1119 ^ clkbuf_leaf_38__00564_/X (sg13g2_buf_4)
                       0.0788    0.0021   42.1140 ^ u_fd_filter.product_q[1][26]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   41.8140   clock uncertainty
                                 0.0000   41.8140   clock reconvergence pessimism
                               -10.0000   31.8140   output external delay
                                          31.8140   data required time
   -------------------------------------------------------------------------------------
                                          31.8140   data required time
                                          -4.4527   data arrival time
   -------------------------------------------------------------------------------------
                                          27.3613   slack (MET)

Transition with the least slack against its limit, func at the slow corner
(``timing/func/slow_1p08V_125C/max_slew.rpt``):

.. code-block:: text

   max slew
   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   u_strip1.g_beam[2].u_sram.u_macro/A_DIN[49]    0.595200    0.439307    0.155893 (MET)


Release 1.0's constraints set no maximum transition, so the report above
holds each pin to its Liberty limit only. Timed against a bound of 1.0 ns on
the same extraction, at the slow corner in the functional mode with scan left
free, 1,189 pins of this layout are over it (run eco_1, ``runs/eco_1.rst``).
The worst of them:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   rebuffer8511/A                          1.00    1.70   -0.70 (VIOLATED)
   _25752_/Y                               1.00    1.70   -0.70 (VIOLATED)
   rebuffer3481/A                          1.00    1.61   -0.61 (VIOLATED)
   rebuffer3480/X                          1.00    1.58   -0.58 (VIOLATED)
   u_strip0.g_beam[2].write_data[61]$_DFF_PP0_/D    1.00    1.57   -0.57 (VIOLATED)
   u_strip1.g_beam[2].write_data[61]$_DFF_PP0_/D    1.00    1.57   -0.57 (VIOLATED)

4 Not run
---------

A release of over 10,000 cells leaves out the kit's extra DRC rules, which
had run for 85 minutes on one core each without ending on the earlier block.
The density rules were not run, and the GDS holds no metal fill. No ATPG was
run. Power was computed at the typical corner only, and the SRAMs' share
rests on their Liberty power tables.
