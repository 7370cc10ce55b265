=====================================================================
Bench reference: release 2.0 testbench on the grade's RTL
=====================================================================

The testbench and model of release 2.0 (unchanged since e8fc6b9) were run
on the RTL of the 125 MHz grade at e215b77, before either was changed for
the wide-swath derivative. The sign-off command's design and bench groups
built the bench in Verilator and ran its twelve runs at ``+period_ns=8``.

.. code-block:: text

   signoff run signoff/mackay_emu_125.toml --only design,bench
   PASS  bench        16 of 16 items passed, 53 s
   figures: bench_samples_per_kcycle=1000 bench_bins_per_kcycle=1000
            bench_min_strobe_to_bin_cycles=12 bench_max_strobe_to_bin_cycles=12
            rtl_simulation_s=9.776

The lines below are what each run printed, with the simulator's own banner
and the sign-off markers left out. Every later bench of the grade keeps each
of these checks: the same runs, the same figures and, for the same stimulus,
the same counts.

.. code-block:: text

   == test=workload
   samples written 10500 in 10500 cycles
   FIGURE samples_per_kcycle 1000
   FIGURE bins_per_kcycle 1000
   lines 7, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 17012, strobes 8 (held back 0)
   BENCH PASS
   == test=partial
   lines 6, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 16707, strobes 7 (held back 0)
   BENCH PASS
   == test=idle
   lines 6, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 17078, strobes 7 (held back 0)
   BENCH PASS
   == test=gaps
   marker, 1 beam present                               185 bins
   marker, 2 beams present                              81 bins
   marker, 3 beams present                              23 bins
   marker, 4 beams present                              5 bins
   blanked pair, single usable beam passed              47 bins
   blanked pair, usable pair merged                     3 bins
   zero, no beam present                                849 bins
   marker on the first bin of a line                    3 bins
   marker on the last bin of a whole line               1 bins
   zero on the first bin of a line                      9 bins
   zero on the last bin of a whole line                 19 bins
   marker in a cut line                                 73 bins
   marker on the last bin of a cut line                 3 bins
   zero in a cut line                                   102 bins
   marker after a merged bin                            47 bins
   marker after a zero bin                              5 bins
   merged bin after a marker                            40 bins
   zero bin after a marker                              12 bins
   marker ending a line, idle, zero opening the next    1 bins
   marker ending a line, zero opening the next at once  2 bins
   lines 48, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 19895, strobes 49 (held back 0)
   BENCH PASS
   == test=crossfade
   presence 0000: 12072 bins, 0 with a blank
   presence 0001: 837 bins, 129 with a blank
   presence 0010: 747 bins, 112 with a blank
   presence 0011: 210 bins, 86 with a blank
   presence 0100: 617 bins, 114 with a blank
   presence 0101: 233 bins, 44 with a blank
   presence 0110: 111 bins, 38 with a blank
   presence 0111: 205 bins, 91 with a blank
   presence 1000: 705 bins, 101 with a blank
   presence 1001: 167 bins, 59 with a blank
   presence 1010: 128 bins, 46 with a blank
   presence 1011: 133 bins, 66 with a blank
   presence 1100: 290 bins, 130 with a blank
   presence 1101: 219 bins, 83 with a blank
   presence 1110: 111 bins, 47 with a blank
   presence 1111: 188 bins, 99 with a blank
   pair 0: 278 bins with a blanked partner, 353 at full weight
   pair 1: 172 bins with a blanked partner, 107 at full weight
   pair 2: 244 bins with a blanked partner, 202 at full weight
   lines 35, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 23207, strobes 36 (held back 0)
   BENCH PASS
   == test=fullscale
   lines 9, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 5160, strobes 10 (held back 0)
   BENCH PASS
   == test=strobes
   lines 2196, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 82800, strobes 69467 (held back 5)
   BENCH PASS
   == test=registers
   lines 36, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 10822, strobes 37 (held back 0)
   BENCH PASS
   == test=apply
   lines 35, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 7445, strobes 36 (held back 0)
   BENCH PASS
   == test=compute_reset
   lines 70, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 28181, strobes 90 (held back 0)
   BENCH PASS
   == test=fabric_reset
   lines 507, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 83427, strobes 508 (held back 0)
   BENCH PASS
   == test=windows
   lines 16, strobe to first bin min 12 max 12 cycles
   FIGURE strobe_to_bin_cycles 12
   beats checked 154760, strobes 17 (held back 0)
   BENCH PASS
