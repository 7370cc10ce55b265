.. ============================================================================
.. release_6.rst : release run of releases 2.1 and 3.0
.. ============================================================================

Releases 2.1 and 3.0
====================

1 Run
-----

Release 2.1 of the 125 MHz grade and release 3.0, the wide-swath derivative,
were run by ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit cbd4f3c, in a folder of its own, with an empty environment but for the
paths of the installed tools. The run built both blocks' synthesis, layouts,
views and pictures from the committed files, ran the sign-off command whole
with the release bars on ``signoff/mackay_emu_125.toml`` and
``signoff/mackay_emu_wide.toml`` side by side, and then each block's own
checks. It took 77 minutes and ended with exit 2, the derivative's own power
check failing as listed.

The routed DEFs of both blocks were byte-identical to those of the record run
signoff_12 in the checkout.

2 Results
---------

The clone's folder holds no locked files beside it, so the lock check had
nothing to compare there and was not applicable; ``signoff lock`` in the
checkout gave LOCK PASS (3 of 3 locked files equal).

======================  ==============================  ==============================
Sign-off                ``mackay_emu_125`` (grade)      ``mackay_emu_wide``
                                                        (derivative)
======================  ==============================  ==============================
Verdict                 SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
Not applicable          lock, rebuilt, levels, faults   lock, rebuilt, levels, faults
Frozen, record          4 of 4, 18 of 18                4 of 4, 18 of 18
DRC, LVS                clean, pass                     clean, pass
======================  ==============================  ==============================

The own checks printed:

.. code-block:: text

   check_gating: PASS 99.4% of 5584 flops behind clock gates (target 90%, 32 unused spare flops apart) in mackay_emu.v
   check_xprop: PASS no unknown control output in 892 clk and 357 hclk cycles at 8.000 ns (rtl)
   check_xprop: PASS no unknown control output in 892 clk and 357 hclk cycles at 8.000 ns (mackay_emu)
   check_scan: PASS 8 chains shift exactly their lengths (745 745 745 745 744 744 558 558), nothing unknown (mackay_emu)
   check_power: PASS full load 23.93 mW (at most 25.40), idle 13.5%, partial 30.8% of it
   check_gating: PASS 99.4% of 5654 flops behind clock gates (target 90%, 45 unused spare flops apart) in mackay_emu_wide.v
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles at 10.000 ns (rtl)
   check_xprop: PASS no unknown control output in 893 clk and 447 hclk cycles at 10.000 ns (mackay_emu_wide)
   check_scan: PASS 8 chains shift exactly their lengths (754 754 753 753 753 753 567 567), nothing unknown (mackay_emu_wide)
   check_power: FAIL full load 21.28 mW (at most 20.30), idle 11.5%, partial 30.3% of it

3 Worst paths
-------------

The worst paths of the run are those of signoff_12 (closure record of the
derivative, section 8):

=====================  ===============================================  ===============================================
Path                   Grade                                            Derivative
=====================  ===============================================  ===============================================
Setup, func, slow      +0.452 ns, SRAM ``A_DOUT[5]`` of                 +0.268 ns, SRAM ``A_DOUT[55]`` of
                       ``u_strip0.g_beam[2]`` to ``read_data[5]``       ``u_strip1.g_beam[0]`` to ``read_data[55]``
Hold, func, fast       +0.062 ns, ``scan_in[4]`` to                     +0.017 ns, ``rx_tuser[1]`` to
                       ``u_readout.mix_weight[2]/SCD``                  ``u_rx_gate.rx_beam[1]/D``
Setup, shift, slow     +2.550 ns, ``u_cfg_cdc.transfer[239]`` to        +3.998 ns, ``u_cfg_cdc.transfer[501]`` to
                       ``u_rx_gate.g_beam[1].seen_beam``                ``u_rx_gate.g_beam[3].seen_beam``
Worst transition       0.696 ns at ``_21765_/A2`` (bound 0.8)           0.49 ns at an SRAM data input (bound 1.0)
=====================  ===============================================  ===============================================

4 Status
--------

Release 2.1 of the grade is signed off. Release 3.0 is signed off by the
sign-off command, but misses the project's own full-load power target of
20.30 mW at 10 ns with 21.28 mW, which ``signoff/pending`` and the README
list with their cause.
