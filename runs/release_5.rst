.. ============================================================================
.. release_5.rst : release run of release 2.0
.. ============================================================================

Release 2.0
===========

1 Run
-----

Release 2.0 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit b15ff36, with an empty HOME, on 8 threads. The run built
the synthesis, the layout, the views and the pictures from the committed
files, ran the sign-off command whole on ``signoff/mackay_emu_125.toml`` with
the release bars, and then the project's own checks. It took 36 minutes
and ended with exit 0.

2 Results
---------

The clone's folder holds no locked files beside it, so the lock check had
nothing to compare there and was not applicable. The working run signoff_10
in the checkout passed it (3 of 3 items), and ``signoff lock`` passes on the
release commit. The sign-off command printed these lines, its notes and the
lock line left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  placement    3 of 3 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 277 s
   PASS  slack        42 of 42 items passed, 284 s
   PASS  corners      12 of 12 items passed, 299 s
   PASS  crossings    6 of 6 items passed, 302 s
   PASS  antenna      1 of 1 items passed, 343 s
   PASS  frozen       4 of 4 items passed, 344 s
   PASS  grid         7 of 7 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  macros       7 of 7 items passed, 411 s
   PASS  clocks       16 of 16 items passed, 418 s
   PASS  constrained  19 of 19 items passed, 418 s
   PASS  sdc          23 of 23 items passed, 422 s
   PASS  exceptions   3 of 3 items passed, 422 s
   PASS  power        4 of 4 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 435 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  rtl          7 of 7 items passed, 901 s
   PASS  lvs          10 of 10 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1831 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mackay_emu_125: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures:

.. code-block:: text

   bench_samples_per_kcycle=1000
   bench_bins_per_kcycle=1000
   bench_strobe_to_bin_cycles=12
   synth_cells=24260
   die_area_um2=5.3371e+06
   core_area_um2=5.2126e+06
   cell_area_um2=6.5187e+05
   wire_length_um=3.2787e+06
   power_mw=24.621
   period_ns=8
   setup_slack_ns=0.25845
   hold_slack_ns=0.080784
   timed_endpoints=35162
   exceptions=14
   excepted_endpoints=11292
   max_delays_ns=8

Every figure equals that of signoff_10 in ``runs/signoff.csv``, and the record
check passed against it. The routed DEF, the netlist, ``view_figures.txt``
and the layout picture are byte for byte those of signoff_10.

The own checks printed these lines:

.. code-block:: text

   check_gating: PASS 99.4% of 5584 flops behind clock gates (target 90%, 32 unused spare flops apart) in build/final/mackay_emu.v
   check_xprop: PASS no unknown control output in 892 clk and 357 hclk cycles at 8.000 ns (rtl)
   check_xprop: PASS no unknown control output in 892 clk and 357 hclk cycles at 8.000 ns (build/final/mackay_emu.v)
   scan_chains: 5584 scan flops and 32 unused spare flops apart, chain lengths 745 745 745 745 744 744 558 558, in the order of build/final/mackay_emu.scan_chains.txt, inverting chains []
   check_scan: PASS 8 chains shift exactly their lengths (745 745 745 745 744 744 558 558), nothing unknown (build/final/mackay_emu.v)
   check_power: PASS full load 23.63 mW (at most 25.40), idle 12.5%, partial 30.2% of it (parasitics build/final/mackay_emu.spef)

3 Timing paths
--------------

The run's timing reports (``build/signoff/mackay_emu_125/timing`` of the
clone) give the worst paths below. Delays are in ns and capacitances in fF.

Worst setup path of func at the slow corner, the SRAM read
(``timing/func/slow_1p08V_125C/setup.rpt``, path group clk):

.. code-block:: text

   Startpoint: u_strip1.g_beam[1].u_sram.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_strip1.g_beam[1].read_data[7]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1  118.2155    0.2009    0.1732    0.1732 ^ clk (in)
        4  340.4586    0.1241    0.2338    0.4070 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        2   96.2507    0.3132    0.4611    0.8681 ^ clkbuf_2_2__f_clk/X (sg13g2_buf_2)
        2   57.6773    0.1203    0.3587    1.2268 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_4)
                       0.1608    0.0059    1.2326 ^ u_strip1.g_beam[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
        1    9.2384    0.0735    7.7228    8.9554 ^ u_strip1.g_beam[1].u_sram.u_macro/A_DOUT[7] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                       0.0551    0.0004    8.9558 ^ u_strip1.g_beam[1].read_data[7]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                           8.9558   data arrival time

                                 8.0000    8.0000   clock clk (rise edge)
                                 0.0000    8.0000   clock source latency
        1  118.2155    0.2009    0.1567    8.1567 ^ clk (in)
        4  340.4586    0.1241    0.2115    8.3682 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        2   82.2407    0.1540    0.3434    8.7116 ^ clkbuf_2_3_0_clk/X (sg13g2_buf_4)
        2   59.2964    0.0688    0.1859    8.8975 ^ clkbuf_3_4__f_clk/X (sg13g2_buf_8)
        1    6.1189    0.0389    0.1503    9.0478 ^ clkbuf_leaf_12_clk/X (sg13g2_buf_4)
        1   31.0859    0.2061    0.2494    9.2972 ^ u_strip1.g_beam[1].u_gate_read.u_cell/GCLK (sg13g2_slgcp_1)
        4   97.0809    0.0627    0.1895    9.4867 ^ clkbuf_0__00522_/X (sg13g2_buf_16)
        2   28.0793    0.0685    0.1816    9.6683 ^ clkbuf_2_0__f__00522_/X (sg13g2_buf_4)
        8   37.5519    0.0494    0.1299    9.7982 ^ clkbuf_leaf_0__00522_/X (sg13g2_buf_8)
                       0.0495    0.0018    9.8000 ^ u_strip1.g_beam[1].read_data[7]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000    9.5000   clock uncertainty
                                 0.0388    9.5388   clock reconvergence pessimism
                                -0.3245    9.2143   library setup time
                                           9.2143   data required time
   -------------------------------------------------------------------------------------
                                           9.2143   data required time
                                          -8.9558   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2585   slack (MET)

Worst hold path of func at the fast corner
(``timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_strip0.g_beam[0].read_done$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   98.7587    0.0681    0.0627    0.0627 ^ clk (in)
        4  275.5516    0.0300    0.0772    0.1398 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        3  164.3699    0.0698    0.2304    0.3702 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        4   69.1062    0.0589    0.1497    0.5199 ^ clkbuf_3_2__f_clk/X (sg13g2_buf_4)
        1    6.5550    0.0140    0.0619    0.5818 ^ clkbuf_leaf_8_clk/X (sg13g2_buf_8)
        1   23.2387    0.0665    0.0901    0.6719 ^ u_readout.g_delay[8].u_gate_record.u_cell/GCLK (sg13g2_slgcp_1)
        2   26.1824    0.0166    0.0625    0.7344 ^ clkbuf_0__00530_/X (sg13g2_buf_16)
        1   24.8796    0.0399    0.0607    0.7951 ^ clkbuf_2_0_0__00530_/X (sg13g2_buf_2)
        2    7.0720    0.0181    0.0639    0.8590 ^ clkbuf_3_0_0__00530_/X (sg13g2_buf_4)
        1    7.6588    0.0261    0.0459    0.9049 ^ clkbuf_4_0_0__00530_/X (sg13g2_buf_1)
        2   12.7089    0.0246    0.0527    0.9576 ^ clkbuf_5_0_0__00530_/X (sg13g2_buf_2)
        2    9.8691    0.0211    0.0499    1.0075 ^ clkbuf_6_1__f__00530_/X (sg13g2_buf_2)
        8   34.1919    0.0518    0.0697    1.0772 ^ clkbuf_leaf_3__00530_/X (sg13g2_buf_2)
                       0.0521    0.0030    1.0802 ^ u_readout.g_delay[8].held_weight[34]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    1.0802 v input external delay
        2   44.3107    0.0326    0.0229    1.1031 v scan_in[3] (in)
        1    8.9680    0.0254    0.0524    1.1555 v input1747/X (sg13g2_buf_1)
        1    3.3651    0.0137    0.0931    1.2486 v hold14630/X (sg13g2_dlygate4sd1_1)
                       0.0138    0.0001    1.2487 v u_strip0.g_beam[0].read_done$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           1.2487   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   98.7587    0.0681    0.0693    0.0693 ^ clk (in)
        4  275.5516    0.0300    0.0853    0.1545 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        3  164.3699    0.0698    0.2546    0.4091 ^ clkbuf_2_1_0_clk/X (sg13g2_buf_8)
        4   69.1062    0.0589    0.1655    0.5747 ^ clkbuf_3_2__f_clk/X (sg13g2_buf_4)
        1   10.3099    0.0209    0.0848    0.6594 ^ clkbuf_4_0_0_clk/X (sg13g2_buf_4)
        6  213.6752    0.0718    0.0752    0.7346 ^ clkbuf_5_0__f_clk/X (sg13g2_buf_8)
        1    3.2922    0.0174    0.1152    0.8499 ^ clkbuf_6_0__f_clk/X (sg13g2_buf_2)
        1    6.0500    0.0221    0.0472    0.8971 ^ clkbuf_leaf_16_clk/X (sg13g2_buf_1)
        1   19.6066    0.0583    0.0957    0.9927 ^ u_strip0.u_gate_pin.u_cell/GCLK (sg13g2_slgcp_1)
        4  171.8716    0.0335    0.0707    1.0635 ^ clkbuf_0__00651_/X (sg13g2_buf_16)
        3   43.2690    0.0243    0.0973    1.1608 ^ clkbuf_2_0__f__00651_/X (sg13g2_buf_8)
        1    3.4834    0.0164    0.0493    1.2101 ^ clkbuf_leaf_2__00651_/X (sg13g2_buf_1)
                       0.0164    0.0001    1.2103 ^ u_strip0.g_beam[0].read_done$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.2603   clock uncertainty
                                 0.0000    1.2603   clock reconvergence pessimism
                                -0.0924    1.1679   library hold time
                                           1.1679   data required time
   -------------------------------------------------------------------------------------
                                           1.1679   data required time
                                          -1.2487   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0808   slack (MET)

Worst path of the shift mode at the slow corner
(``timing/shift/slow_1p08V_125C/setup.rpt``), with the data path shortened:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_readout.rc_tdata[29]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1    6.2224    0.0373    0.0086    0.0086 ^ rst_n (in)
        1   73.2461    0.2407    0.2666    0.2752 ^ input1707/X (sg13g2_buf_2)
        1  146.2713    0.2423    0.2884    0.5636 v rebuffer1978/Y (sg13g2_inv_4)
        6  161.8578    0.2238    0.2391    0.8026 ^ rebuffer1979/Y (sg13g2_inv_8)
        1   11.0427    0.0929    0.3531    1.1557 ^ _21158_/X (sg13g2_mux2_1)
        6   74.8416    0.1225    0.1299    1.2856 v rebuffer8371/Y (sg13g2_inv_4)
        3  125.2333    0.2101    0.2333    1.5189 ^ rebuffer8368/Y (sg13g2_inv_4)
        2   18.7122    0.0906    0.1647    1.6837 v rebuffer8806/Y (sg13g2_inv_2)
        4   92.0006    0.1662    0.1625    1.8461 ^ rebuffer9137/Y (sg13g2_inv_4)
        4   33.1893    0.1918    0.2564    2.1025 v rebuffer8805/Y (sg13g2_inv_1)
        6   50.6324    0.1433    0.2943    2.3968 v rebuffer8869/X (sg13g2_buf_2)
        6   40.0479    0.2612    0.2948    2.6916 ^ rebuffer8945/Y (sg13g2_inv_1)
        5   62.8732    0.2089    0.2875    2.9791 v rebuffer8804/Y (sg13g2_inv_2)
        3   33.9730    0.2387    0.3033    3.2825 ^ rebuffer8415/Y (sg13g2_inv_1)
        5   36.2077    0.2236    0.3055    3.5880 v rebuffer8761/Y (sg13g2_inv_1)
        2   10.9140    0.1145    0.1586    3.7466 ^ rebuffer8388/Y (sg13g2_inv_1)
        4   34.3167    0.1864    0.2223    3.9689 v rebuffer8412/Y (sg13g2_inv_1)
        7   38.1361    0.2573    0.3046    4.2735 ^ rebuffer8439/Y (sg13g2_inv_1)
        8   51.4841    0.3323    0.4141    4.6876 ^ rebuffer8585/X (sg13g2_buf_1)
        5   30.0176    0.1998    0.3434    5.0309 ^ rebuffer8586/X (sg13g2_buf_1)
        8   46.3723    0.3005    0.3722    5.4032 ^ rebuffer8587/X (sg13g2_buf_1)
        8   49.5765    0.3204    0.4248    5.8279 ^ rebuffer8588/X (sg13g2_buf_1)
                       0.3205    0.0027    5.8306 ^ u_readout.rc_tdata[29]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                           5.8306   data arrival time

                                 8.0000    8.0000   max_delay
                                -0.3073    7.6927   library recovery time
                                           7.6927   data required time
   -------------------------------------------------------------------------------------
                                           7.6927   data required time
                                          -5.8306   data arrival time
   -------------------------------------------------------------------------------------
                                           1.8620   slack (MET)

The worst transition is 0.719 ns at ``_21589_/A2`` at the slow corner, against
the bound of 0.8 ns (``timing/func/slow_1p08V_125C/max_slew.rpt``).

4 Not checked
-------------

The kit's extra DRC rules and its density rules were not run, the GDS holds
no fill, and the SRAMs are black boxes in DRC and LVS. Power is at the
typical corner only, without glitches, and the SRAMs' power is an estimate
from their Liberty tables.
