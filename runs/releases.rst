.. ============================================================================
.. releases.rst : targets and results of releases 1.0 to 1.2
.. ============================================================================

Releases 1.0 to 1.2
===================

The table below holds the targets against the figures of the release runs of
releases 1.0, 1.1 and 1.2 (release_1, release_2 and release_3). Each ran
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of its release
commit (711bf52, 0e58236 and f4b8914), gave SIGNOFF PASS and passed the
project's own checks. Power is standard-cell power at the typical corner,
macros excluded, from zero-delay activity of the testbench's runs on the
routed netlist with its parasitics. The README gives releases 1.2 and 1.3.

=============================  ======================  =======================  =======================  =======================  ==================
Target                         Specification           Release 1.0              Release 1.1              Release 1.2              Measured by
=============================  ======================  =======================  =======================  =======================  ==================
Compute clock, slow corner     100 MHz at 1.08 V and   setup slack +1.179 ns    setup slack +1.128 ns    setup slack +1.504 ns    sign-off slack
                               125 C
Hold, slow and fast corners    no negative slack       +0.308 ns, +0.064 ns     +0.309 ns, +0.064 ns     +0.175 ns, +0.076 ns     sign-off slack
Fabric clock                   50 MHz, asynchronous    met                      met                      met                      sign-off slack
Scan shift mode                25 MHz                  setup slack +2.922 ns    setup slack +2.919 ns    setup slack +2.956 ns    sign-off slack
Maximum transition             1.0 ns from release     no bound set; 1,189      0.939 ns at worst        0.873 ns at worst, from  sign-off
                               1.1                     pins over 1.0 ns, worst                           the design's             electrical
                                                       1.70 ns                                           constraints
Uncertainty, port budgets      as specified            pass in both SDC files   pass in both SDC files   pass in both SDC files   sign-off sdc
Strobe to first merged bin     at most 12 cycles       12 on every line         12 on every line         12 on every line         testbench
Throughput                     one sample and one bin  1,000 and 1,000 per      1,000 and 1,000 per      1,000 and 1,000 per      testbench
                               per cycle               1,000 cycles             1,000 cycles             1,000 cycles
Full-load power                at most 20.30 mW from   22.56 mW                 22.56 mW                 19.66 mW (12.9% less)    make power
                               release 1.2
Idle power                     at most 15% of full     13.4% (3.02 of 22.56     13.4% (3.02 of 22.56     9.7% (1.91 of 19.66 mW)  make power
                               load                    mW)                      mW)
Partial-load power             at most 40% of full     31.8% (7.18 mW)          31.9% (7.19 mW)          29.0% (5.70 mW)          make power
                               load
Flops behind clock gates       at least 90%            98.2% of 5,579           98.2% of 5,579           99.4% of 5,581           make check-gating
Utilization                    52%                     52.19%                   52.30%                   52.58%                   sign-off placement
Die area                       at most 5,337,100 um2   5,337,060 um2            5,337,060 um2            5,337,060 um2            sign-off goals
Static IR drop                 2% per rail             0.03% (0.33 mV)          0.03% (0.33 mV)          0.03% (0.32 mV)          sign-off ir
Pins on their edges            north, south, west      all ports                all ports, kept          all ports, kept          floorplan check,
                                                                                                                                  sign-off frozen
Signal layers                  Metal1 to Metal5        Metal2 to Metal5         Metal2 to Metal5         Metal2 to Metal5         sign-off routing
Size                           about 32,000 cells      31,993 placed            32,669 placed            34,765 placed, spare     sign-off placement
                                                                                                         and tie cells apart
Spare cells                    about 1% of the cells,  none                     none                     320 in 32 groups, with   flow, spare step
                               from release 1.2                                                          96 tie cells
Scan chains                    no chain mixing         8 chains, longest 744,   the same chains          8 chains, longest 745,   make check-scan
                               clocks, balanced        6.7% over the mean                                6.8% over the mean
DRC and LVS                    clean                   no marker; pass          no marker; pass          no marker; pass          sign-off drc, lvs
=============================  ======================  =======================  =======================  =======================  ==================

