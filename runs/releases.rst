.. ============================================================================
.. releases.rst : targets and results of releases 1.0 to 1.3
.. ============================================================================

Releases 1.0 to 1.3
===================

1 Releases
----------

Each release below is named by its commit, and each was signed off by its
release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
that commit, which gave SIGNOFF PASS and passed the project's own checks.
Release 2.0, the 125 MHz speed grade of release 1.3, commit b15ff36, signed
off by its release run release_5, is given in its release record, and is
rebuilt by ``make signoff`` in a clean clone of b15ff36. Releases 2.1 of the
grade and 3.0, the wide-swath derivative, are given in the README.

=======  =========  ===========  ==================================================  ====================
Release  Commit     Run          Content                                             Rebuilt from
=======  =========  ===========  ==================================================  ====================
1.0      711bf52    release_1    the block at 100 MHz with six taps, in the outline  commit 0e58236
                                 and pins that every later release keeps
1.1      0e58236    release_2    ECO of buffers on the routed database of release    commit 0e58236
                                 1.0 for the 1.0 ns transition bound
1.2      f4b8914    release_3    laid out anew for power in the outline and pins of  commit ec615f4
                                 release 1.0, with 320 spare cells
1.3      ec615f4    release_4    blank marker on blanked bins, a change in metal     commit ec615f4
                                 alone on release 1.2's spare cells
=======  =========  ===========  ==================================================  ====================

2 Rebuilding an earlier release
-------------------------------

The sign-off command's lock check compares a checkout with the files that are
locked today: the limits of the 100 MHz block, of the 125 MHz grade and of the
wide-swath derivative. The commits of earlier releases predate them, so an earlier
release signed off beside today's locked files fails that check. An earlier
release is therefore rebuilt by ``make signoff`` in a clean clone of the
commit that builds it, in a folder of its own with no locked files of today
beside it, where the lock check has nothing to compare::

    git clone REPOSITORY /build/releases/mackay_emu_ec615f4
    cd /build/releases/mackay_emu_ec615f4
    git checkout ec615f4
    make signoff SIGNOFF_FLAGS=--release

Commit ec615f4 builds and signs off releases 1.2 and 1.3, and commit 0e58236
builds and signs off releases 1.0 and 1.1. The clone has a ``build/`` folder
of its own, apart from that of the checkout of release 2.0.

3 Targets and results
---------------------

The table below holds the targets against the figures of the release runs of
releases 1.0 to 1.3. Power is standard-cell power at the typical corner,
macros excluded, from zero-delay activity of the testbench's runs at 10 ns on
the routed netlist with its parasitics. Release 1.3's runs are those of its
testbench, which added the blank marker steps.

=============================  ======================  =======================  =======================  =======================  =======================  ==================
Target                         Specification           Release 1.0              Release 1.1              Release 1.2              Release 1.3              Measured by
=============================  ======================  =======================  =======================  =======================  =======================  ==================
Compute clock, slow corner     100 MHz at 1.08 V and   setup slack +1.179 ns    setup slack +1.128 ns    setup slack +1.504 ns    setup slack +1.504 ns    sign-off slack
                               125 C
Hold, slow and fast corners    no negative slack       +0.308 ns, +0.064 ns     +0.309 ns, +0.064 ns     +0.175 ns, +0.076 ns     +0.176 ns, +0.075 ns     sign-off slack
Fabric clock                   50 MHz, asynchronous    met                      met                      met                      met                      sign-off slack
Scan shift mode                25 MHz                  setup slack +2.922 ns    setup slack +2.919 ns    setup slack +2.956 ns    setup slack +2.956 ns    sign-off slack
Maximum transition             1.0 ns from release     no bound set; 1,189      0.939 ns at worst        0.873 ns at worst, from  0.873 ns at worst        sign-off
                               1.1                     pins over 1.0 ns, worst                           the design's                                      electrical
                                                       1.70 ns                                           constraints
Clock-pin slew                 150 ps at the typical   56.1 ps                  not recorded             115.3 ps                 115.3 ps; 52 to 104 ps   sign-off clocks
                               corner                                                                                             at the new registers
Uncertainty, port budgets      as specified            pass in both SDC files   pass in both SDC files   pass in both SDC files   pass in both SDC files   sign-off sdc
Strobe to first merged bin     at most 12 cycles       12 on every line         12 on every line         12 on every line         12 on every line         testbench
Throughput                     one sample and one bin  1,000 and 1,000 per      1,000 and 1,000 per      1,000 and 1,000 per      1,000 and 1,000 per      testbench
                               per cycle               1,000 cycles             1,000 cycles             1,000 cycles             1,000 cycles
Blanked bins                   blank marker from       zero                     zero                     zero                     marker, every case of    testbench
                               release 1.3                                                                                        the gaps run
Full-load power                at most 20.30 mW from   22.56 mW                 22.56 mW                 19.66 mW (12.9% less)    19.66 mW                 make power
                               release 1.2
Idle power                     at most 15% of full     13.4% (3.02 of 22.56     13.4% (3.02 of 22.56     9.7% (1.91 of 19.66 mW)  9.8% (1.93 of 19.66 mW)  make power
                               load                    mW)                      mW)
Partial-load power             at most 40% of full     31.8% (7.18 mW)          31.9% (7.19 mW)          29.0% (5.70 mW)          29.1% (5.71 mW)          make power
                               load
Flops behind clock gates       at least 90%            98.2% of 5,579           98.2% of 5,579           99.4% of 5,581           99.4% of 5,584           make check-gating
Utilization                    52%                     52.19%                   52.30%                   52.58%                   52.58%                   sign-off placement
Die area                       at most 5,337,100 um2   5,337,060 um2            5,337,060 um2            5,337,060 um2            5,337,060 um2            sign-off goals
Static IR drop                 2% per rail             0.03% (0.33 mV)          0.03% (0.33 mV)          0.03% (0.32 mV)          0.03% (0.32 mV)          sign-off ir
Pins on their edges            north, south, west      all ports                all ports, kept          all ports, kept          all ports, kept          floorplan check,
                                                                                                                                                           sign-off frozen
Signal layers                  Metal1 to Metal5        Metal2 to Metal5         Metal2 to Metal5         Metal2 to Metal5         Metal2 to Metal5;        sign-off routing
                                                                                                                                  changed nets on Metal2
                                                                                                                                  and Metal3
Size                           about 32,000 cells      31,993 placed            32,669 placed            34,765 placed, spare     34,765 placed, 12 of     sign-off placement
                                                                                                         and tie cells apart      the spare cells used
Spare cells                    about 1% of the cells,  none                     none                     320 in 32 groups, with   308 left, 29 of them     flow, spare step
                               from release 1.2                                                          96 tie cells             flops
Scan chains                    no chain mixing         8 chains, longest 744,   the same chains          8 chains, longest 745,   8 chains, longest 745,   make check-scan
                               clocks, balanced        6.7% over the mean                                6.8% over the mean       6.7% over the mean
DRC and LVS                    clean                   no marker; pass          no marker; pass          no marker; pass          no marker; pass          sign-off drc, lvs
=============================  ======================  =======================  =======================  =======================  =======================  ==================

Release 1.3 is a change in metal alone on the routed database of release 1.2.
It adds, removes, resizes and moves no cell, keeps every layer from Via3 up,
uses 12 spare cells and routes 43 nets again on Metal2 and Metal3. The die
area limit is the specification's limit as locked after release 1.0, which no
later release may exceed.
