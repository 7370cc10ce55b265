.. ============================================================================
.. release_10.rst : release run of releases 2.3 and 3.3
.. ============================================================================

Releases 2.3 and 3.3
====================

1 Run
-----

Release 2.3 of the 125 MHz grade and release 3.3 of the wide-swath derivative
were run by ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit f400edc, in a folder of its own, with an empty environment but for
the tools' paths and an empty HOME. The run built both blocks' synthesis,
layouts, views and pictures from the committed files, ran the sign-off
command whole with the release bars on ``signoff/mackay_emu_125.toml`` and
``signoff/mackay_emu_wide.toml`` side by side, and then each block's own
checks. It ran from 05:16 to 05:58 (42 minutes). It exited 2, because the
grade's sign-off failed on its utilization goal, which ``signoff/pending``
lists; the release bars allow no open row.

The routed DEFs of both blocks were byte-identical to those of the working
layouts that the record run signoff_17 read.

2 Results
---------

The clone's folder holds no locked files beside it, so the lock check had
nothing to compare there and was not applicable; ``signoff lock`` in the
checkout gave LOCK PASS (no locked file missing or changed, and the one
pending row on the locked list).

======================  ==============================  ==============================
Sign-off                ``mackay_emu_125`` (grade)      ``mackay_emu_wide``
                                                        (derivative)
======================  ==============================  ==============================
Verdict                 SIGNOFF FAIL, 29 passed,        SIGNOFF PASS, 30 passed
                        failed: goals
Goals                   5 of 6, utilisation_pct 52.749  6 of 6, utilisation_pct 51.779
                        (at most 52.12)
Not applicable          lock, rebuilt, levels, faults   lock, rebuilt, levels, faults
Frozen, record          4 of 4, 18 of 18                4 of 4, 18 of 18
DRC, LVS                clean 3 of 3, pass 10 of 10     clean 3 of 3, pass 10 of 10
Static IR drop          VDD 0.043%, VSS 0.040%          VDD 0.029%, VSS 0.040%
======================  ==============================  ==============================

The own checks passed on both blocks, as printed:

* grade: ``check_gating: PASS 99.2% of 5593 flops behind clock gates``
  (32 unused spare flops apart); ``check_xprop: PASS no unknown control
  output in 892 clk and 357 hclk cycles at 8.000 ns`` on the RTL and the
  netlist; ``check_scan: PASS 8 chains shift exactly their lengths (746 746
  746 746 745 745 560 559)``; ``check_power: PASS full load 23.03 mW (at most
  25.40), idle 13.6%, partial 31.7% of it``.
* derivative: ``check_gating: PASS 99.2% of 5663 flops behind clock gates``
  (45 unused spare flops apart); ``check_xprop: PASS no unknown control
  output in 893 clk and 447 hclk cycles at 10.000 ns`` on the RTL and the
  netlist; ``check_scan: PASS 8 chains shift exactly their lengths (755 755
  754 754 754 754 569 568)``; ``check_power: PASS full load 20.28 mW (at most
  20.30), idle 11.8%, partial 31.4% of it``.

The activity of each power run equalled the reference runs of releases 2.2
and 3.2.

3 Worst paths
-------------

The worst paths of the run, from the sign-off command's slack check:

=========================  ======================================  ======================================
Check                      Grade                                   Derivative
=========================  ======================================  ======================================
Setup, functional, slow    +0.107 ns, ``u_strip1.g_beam[1]``       +0.257 ns, the SRAM read of
                           read-data register to the readout's     ``u_strip1.g_beam[1]`` into its
                           ``mix_difference[16]``                  read-data register
Hold, functional, fast     +0.038 ns, ``u_bank_writer.g_beam[2]``  +0.027 ns, ``u_bank_writer.g_beam[3]``
                           ``last_bin[8]`` to the scan input of    ``last_bin[5]`` to the scan input of
                           ``u_readout.next_line_last[7]``         ``u_ctrl.active_stored[97]``
Setup, shift, slow         +2.361 ns, ``u_cfg_cdc.transfer[493]``  +4.066 ns, ``u_cfg_cdc.transfer[501]``
                           to ``u_rx_gate.g_beam[3].seen_beam``    to ``u_rx_gate.gate_valid``
=========================  ======================================  ======================================

4 Not judged
------------

As in earlier releases: the kit's extra DRC rules and the density rules were
not run, and the GDS holds no metal fill; power is at the typical corner only,
with the SRAMs' power an estimate; no ATPG was run.
