Runs of MACKAY-EMU
==================

1 Table of runs
---------------

Each run that decided something is listed below, with its record where it
has one. Timing is at the slow corner (1.08 V, 125 C) in the functional mode,
with 5% derates and the specification's clock uncertainty. Before the clock
tree the clocks are ideal, so hold figures there show only where delay cells
will be needed.

=========== ============================ ========== ======== ================== ========== ========== ===============================
Run         Stage reached                WNS (ns)   TNS (ns) Hold WNS (ns)      Overflow   DRC count  Area
=========== ============================ ========== ======== ================== ========== ========== ===============================
synth_1     synthesis                    +0.05 (1)  n/a      n/a                n/a        n/a        455,496 um2 of cells
place_1     detailed placement           +0.935     0.000    -0.366 (46 ends)   not routed not routed 588,980 um2 of cells, 53.21%
place_2     detailed placement           +1.056     0.000    -0.374 (44 ends)   not routed not routed 588,116 um2 of cells, 53.19%
cts_1       clock tree, repair           -8.770 (2) -17.5    +0.100 (2)         not routed not routed not recorded
cts_2       clock tree, repair           +1.118     0.000    +0.292             not routed not routed not recorded
route_1     GDS and views                +1.365 (3) 0.000    +0.218 (3),        0 (4)      0 (5)      659,340 um2 of cells, 53.5%
                                                             fast +0.085 (3)
route_2     routing (trial, not kept)    +1.711 (6) 0.000    +0.312 (6),        0 (4)      0 (5)      not recorded
                                                             fast +0.089 (6)
route_3     GDS and views                +1.346 (3) 0.000    +0.290 (3),        0 (4)      0 (5)      not recorded
                                                             fast +0.064 (3)
route_4     GDS and views                +0.951 (3) 0.000    +0.267 (3),        0 (4)      0 (5)      not recorded
                                                             fast +0.081 (3)
route_5     GDS and views                +1.223 (3) 0.000    +0.263 (3),        0 (4)      0 (5)      658,880 um2 of cells, 53.5%
                                                             fast +0.092 (3)
route_6     GDS and views                +1.141 (3) 0.000    +0.245 (3),        0 (7)      0 (5)      655,356 um2 of cells, 53.4%
                                                             fast +0.070 (3)
route_7     GDS and views                see (8)    0.000    see (8)            0 (7)      0 (8)      53.4%
route_8     GDS and views, SIGNOFF PASS  +1.108 (3) 0.000    +0.290 (3),        0 (7)      0 (9)      657,364 um2 of cells, 52.1%
                                                             fast +0.076 (3)
route_9     GDS and views                +0.935 (3) 0.000    +0.278 (3),        0 (10)     not read   607,588 um2 of cells, 52.2%
                                                             fast +0.082 (3)
route_10    GDS and views, SIGNOFF PASS  +1.179 (3) 0.000    +0.308 (3),        0 (11)     0 (12)     608,985 um2 of cells, 52.2%
                                                             fast +0.064 (3)
release_1   release 1.0, SIGNOFF PASS    +1.179 (3) 0.000    +0.308 (3),        0 (11)     0 (13)     608,985 um2 of cells, 52.2%
                                                             fast +0.064 (3)
eco_1       ECO of release 1.1,          +1.128     0.000    +0.309 (15),       not read   0 (15)     614,392 um2 of cells, 52.3%
            SIGNOFF PASS                 (15)                fast +0.064 (15)   (14)
release_2   releases 1.0 and 1.1,        +1.128     0.000    +0.309 (16),       not read   0 (16)     614,392 um2 of cells, 52.3%
            SIGNOFF PASS                 (16)                fast +0.064 (16)   (14)
power_1     clock tree stage, power      +1.191     0.000    +0.098 (18)        not routed not routed not recorded
            trials (17)                  (18)
route_11    GDS and views                +1.500 (3) 0.000    +0.260 (3),        not read   0 (5)      628,450 um2 of cells, 52.6%
                                                             fast +0.090 (3)
signoff_6   release 1.2, SIGNOFF PASS    +1.504     0.000    +0.175 (20),       0 (19)     0 (20)     629,082 um2 of cells, 52.6%
                                         (20)                fast +0.076 (20)
release_3   release 1.2, SIGNOFF PASS    +1.504     0.000    +0.175 (21),       0 (19)     0 (21)     629,082 um2 of cells, 52.6%
                                         (21)                fast +0.076 (21)
eco_2       ECO of release 1.3, 30 of    +1.504     0.000    +0.176 (23),       0 (24)     0 (23)     629,082 um2 of cells, 52.6%
            31 checks, record renewed    (23)                fast +0.075 (23)
            (22)
release_4   releases 1.2 and 1.3,        +1.504     0.000    +0.176 (25),       0 (24)     0 (25)     629,082 um2 of cells, 52.6%
            SIGNOFF PASS                 (25)                fast +0.075 (25)
synth_2     synthesis at 8 ns            -0.04 (1)  n/a      n/a                n/a        n/a        454,263 um2 of cells
place_3     detailed placement, flow of  -0.444     -174.018 -0.626 (139 ends)  not routed not routed not recorded
            release 1.2 (26)             (26)                (26)
cts_3       clock tree, repair (27)      +0.006     0.000    +0.267 (18),       not routed not routed not recorded
                                         (18)                fast +0.100 (18)
grt_1       global routing (28)          -0.411     -11.0    1,379 hold cells   not read   not routed not recorded
                                         (29)       (29)     (29)
grt_2       global routing (28)          +0.374     0.000    260 hold cells     not read   not routed not recorded
                                         (29)                (29)
grt_3       global routing (28)          +0.382     0.000    232 hold cells     not read   not routed not recorded
                                         (29)                (29)
route_12    GDS and views                +0.358 (3) 0.000    +0.071 (3)         not read   not read   not recorded
route_13    GDS and views (not kept)     not read   not read not read           not read   not read   not recorded
route_14    GDS and views, sign-off      +0.349     0.000    +0.078 (30)        not read   0 (30)     656,950 um2 of cells
            signoff_8 (30)               (30)
route_15    GDS and views, own checks    not read   not read not read           not read   not read   not recorded
            (31)
route_16    GDS and views, sign-off      met (32)   0.000    met (32)           not read   not read   not recorded
            signoff_9 (32)
route_17    GDS and views, SIGNOFF PASS  +0.258     0.000    +0.081 (33)        0 (33)     0 (33)     651,870 um2 of cells
            (33)                         (33)
release_5   release 2.0, SIGNOFF PASS    +0.258     0.000    +0.081 (34)        0 (33)     0 (34)     651,870 um2 of cells
                                         (34)
grade_1     GDS, slack and electrical    +0.380     0.000    +0.038             not read   not read   523 hold cells, 53.00%
            (35)                         (35)
wide_1      GDS, slack and electrical    +0.188     0.000    +0.000             not read   not read   601 hold cells, 51.88%
            (35)                         (35)
grade_2     as grade_1 (35)              +0.355     0.000    +0.063             not read   not read   295 hold cells, 53.09%
wide_2      as grade_1, 4 slew misses    +0.318     0.000    +0.055             not read   not read   265 hold cells, 52.02%
            (35)
grade_3     as grade_1, 4 slew misses    +0.443     0.000    +0.039             not read   not read   183 hold cells, 53.21%
            (35)
wide_3      as grade_1 (35)              +0.275     0.000    +0.027             not read   not read   116 hold cells, 51.93%
grade_4     as grade_1 (35)              +0.256     0.000    +0.063             not read   not read   250 hold cells, 53.19%
wide_4      as grade_1, 2 slew misses    +0.189     0.000    +0.043             not read   not read   405 hold cells, 52.01%
            (35)
grade_5     as grade_1, 1 slew miss (35) +0.372     0.000    +0.042             not read   not read   151 hold cells, 53.44%
wide_5      as grade_1 (35)              +0.092     0.000    +0.049             not read   not read   366 hold cells, 52.13%
grade_6     as grade_1, 8 slew misses    +0.248     0.000    +0.079             not read   not read   170 hold cells, 53.34%
            (35)
wide_6      as grade_1 (35)              +0.082     0.000    +0.067             not read   not read   295 hold cells, 52.03%
grade_7     as grade_1, 4 slew misses    +0.445     0.000    +0.060             not read   not read   150 hold cells, 53.23%
            (35)
wide_7      as grade_1 (35)              +0.268     0.000    +0.011             not read   not read   99 hold cells, 51.93%
grade_8     whole sign-off signoff_11,   +0.445     0.000    +0.060 (36)        0 (36)     0 (36)     150 hold cells, 53.23%
            SIGNOFF PASS (36)            (36)
wide_8      as grade_1 (35)              +0.268     0.000    +0.011             not read   not read   99 hold cells, 51.93%
wide_9      whole sign-off signoff_11,   +0.268     0.000    +0.011 (36)        0 (36)     0 (36)     99 hold cells, 51.93%
            SIGNOFF PASS (36)            (36)
grade_9     whole sign-off signoff_12,   +0.452     0.000    +0.062 (37)        0 (37)     0 (37)     174 hold cells, 663,562 um2
            SIGNOFF PASS (37)            (37)                                                         of cells, 53.24%
wide_10     whole sign-off signoff_12,   +0.268     0.000    +0.017 (37)        0 (37)     0 (37)     99 hold cells, 637,477 um2
            SIGNOFF PASS (37)            (37)                                                         of cells, 51.93%
release_6   releases 2.1 and 3.0,        +0.452,    0.000    +0.062, +0.017     0 (39)     0 (39)     as grade_9 and wide_10
            SIGNOFF PASS both (39)       +0.268                (39)
            (39)
power_1     wide_10 with clock leaves    not read   n/a      not read           not read   not read   full load 21.38 mW
            at 0.25 ns (38)
power_2     wide_10 with no slew         not read   n/a      not read           not read   not read   full load 22.08 mW
            repair margin (38)
power_3     power_1 and power_2 (38)     not read   n/a      not read           not read   not read   full load 21.38 mW
e1 to e14   derivative's clock trees,    not read   n/a      hold cells in      not routed not routed estimates 19.18 to 20.38 mW
            trials to the tree stage or                      the record (40)
            global route (40)
power_4     derivative's tree of cells   not read   n/a      not read           not read   not read   full load 20.78 mW, 1,237
            up to buf_4 (40)                                                                          hold cells
wide_11     leaves and gate roots        +0.461     0.000    +0.049 (41)        not read   not read   full load 20.18 mW, 210 hold
            resized (40), slack and      (41)                                                         cells
            electrical
signoff_13  whole sign-off of wide_11,   +0.461     0.000    +0.049 (42)        0 (42)     0 (42)     210 hold cells, 624,879 um2
            SIGNOFF PASS (42)            (42)                                                         of cells, 51.78%
release_7   releases 2.1 and 3.1,        +0.452,    0.000    +0.062, +0.049     0 (43)     0 (43)     as grade_9 and wide_11
            SIGNOFF PASS both (43)       +0.461                (43)
            (43)
release_8   release_7 repeated at        +0.452,    0.000    +0.062, +0.049     0 (44)     0 (44)     figures equal to release_7's
            800a885 (44)                 +0.461                (44)
base to     grade's area trials (45)     +0.145     0.000    +0.023 (45)        not read   not read   2,776,082 to 2,743,967 um2
signoff_15                               (45)                                                         design area; 52.73% kept
exp7 to     derivative's power and hold  +0.278     0.000    -0.027 to +0.020   not read   not read   full load 20.68 to 20.08 mW
exp19       trials (46)                  (46)                (46)                                     (46)
signoff_14  grade, whole sign-off,       +0.145     0.000    +0.071             0          0          52.76%, 414 hold cells (47)
            SIGNOFF OPEN (47)
signoff_15  both blocks, figure groups,  +0.145,    0.000    +0.023, +0.020     0          not run    52.73% and 51.74%; 177 and 198
            --record (48)                +0.278                                                       hold cells
release_9   releases 2.2 and 3.2 (49)    +0.145,    0.000    +0.023, +0.020     0 (49)     0 (49)     as signoff_15
                                         +0.278
signoff_16  both blocks, whole sign-off,  +0.107,    0.000    +0.038, +0.036     0          0          52.75% and 51.77%; 84 and 488
            first layouts with the       +0.063                                                       hold cells
            wrapper (50)
wide_x1     derivative, transfer lead,   +0.257     0.000    +0.027             not read   not run    full load 20.28 mW, 149 hold
            slack and electrical (51)                                                                 cells
signoff_17  both blocks, figure groups,  +0.107,    0.000    +0.038, +0.027     0          not run    52.75% and 51.78%; 84 and 149
            --record (52)                +0.257                                                       hold cells
release_10  releases 2.3 and 3.3 (53)    +0.107,    0.000    +0.038, +0.027     0 (53)     0 (53)     as signoff_17
                                         +0.257
=========== ============================ ========== ======== ================== ========== ========== ===============================

(1) Synthesis estimate of the layout, before scan and repair.

(2) The flow's own figures with the layout constraints, in which a free
``scan_mode`` made a path that no sign-off mode has.

(3) Sign-off run ``--only slack,electrical``, extracted wires, 5% derates.

(4) No gcell edge short of tracks. One to five edges stay one track over the
reduced capacity, with free tracks.

(5) Violations left by the router; the kit's DRC deck was not run.

(6) The flow's own report on extracted wires.

(7) No gcell edge short of tracks. 23 edges stay one track over the reduced
capacity, each with free tracks.

(8) The whole sign-off run of route_7 is recorded in `Second sign-off
run`_; its DRC markers are counted there.

(9) The whole sign-off run of route_8, SIGNOFF PASS with DRC and LVS clean,
is recorded in `Final sign-off run`_.

(10) No gcell edge short of tracks. 38 edges stay one track over the reduced
capacity, each with free tracks.

(11) No gcell edge short of tracks. 21 edges stay one track over the reduced
capacity, each with free tracks.

(12) The whole sign-off run of route_10, SIGNOFF PASS with DRC and LVS clean,
is recorded in `Sign-off of the resized block`_.

(13) ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
711bf52, SIGNOFF PASS with DRC and LVS clean, recorded in `Release 1.0`_.

(14) The ECO's global route is incremental. It left a few gcell edges over
capacity after routing the changed nets and rerouted nearby nets to clear
them. The overflow at its end was not read, and the router left no
violation.

(15) The whole sign-off run signoff_5 of the ECO's layout, SIGNOFF PASS with
DRC and LVS clean, recorded in `Sign-off of release 1.1`_. The ECO itself is
recorded in `ECO of release 1.1`_.

(16) ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
0e58236: SIGNOFF PASS for release 1.0 with the figures of release_1, and for
release 1.1 with those of eco_1 (given here), DRC and LVS clean, recorded in
`Release 1.1`_.

(17) Twelve trees and repairs built on one placement and priced at the clock
tree stage, on wires estimated from the placement, recorded in `Power
recovery of release 1.2`_. The figures are those of the tree that was taken.

(18) The flow's stage report on estimated wires, with sign-off's wire values
by corner.

(19) No gcell edge short of tracks. 13 edges stay one track over the reduced
capacity, each with free tracks.

(20) The whole sign-off run of release 1.2, SIGNOFF PASS with DRC and LVS
clean, recorded in `Sign-off of release 1.2`_.

(21) ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
f4b8914: SIGNOFF PASS with the figures of signoff_6, DRC and LVS clean,
recorded in `Release 1.2`_.

(22) The ECO of release 1.3 on the routed database of release 1.2, recorded
in `ECO of release 1.3`_. Its whole sign-off run (signoff_7) failed only the
record check, on figures of release 1.1 left in ``runs/signoff.csv``, which
were then renewed with ``--record``.

(23) The whole sign-off run signoff_7 of the ECO's layout, DRC and LVS clean,
with the frozen check and the ECO's goals passed.

(24) The global route of the ECO routes only the 43 changed nets, with every
other net held as fixed metal. Its first routes left 2 tracks over on 2
gcell edges, which its extra iterations cleared, and the detailed router left
no violation.

(25) ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
ec615f4: SIGNOFF PASS for release 1.2 with the figures of signoff_6, and for
release 1.3 with those of eco_2 (given here), DRC and LVS clean, recorded in
`Release 1.3`_.

(26) The flow of release 1.2 with the constraints at 8 ns, timed at
placement with ideal clocks, so the SRAM read misses for want of its lead.
With a latency of -1.0 ns on the SRAM clock pins the worst path was edge 9,
-0.51 ns into ``mix_difference``.

(27) The read-data registers at their SRAM pins, the SRAM lead of 1.6 ns and
the read lead of 0.8 ns. Its global routing chased -3.93 ns on ``scan_en``
and added 832 hold cells.

(28) grt_1 to grt_3 ran side by side from the floorplan to global routing,
with ``scan_en`` bounded by one period. grt_2 and grt_3 add buf_8 to the tree's
buffers and a buf_16 root, grt_3 a hold margin of 0.05 ns.

(29) The flow's figure at the end of repair at global routing. Hold cells
count those added after the tree and at global routing.

(30) The whole sign-off run of route_14, which failed the port skew of a scan
chain's first flop, slew on two nets, the rtl check and the record. Its own
checks ran on route_15.

(31) route_14 with no scan chain starting or ending on a register clocked
ahead, built inside the own checks of signoff_8: gating 99.4%, every chain
shifts, full load 23.33 mW.

(32) The whole sign-off run signoff_9 of route_16, stopped after its slack,
clocks, rtl and mutants checks had passed and its electrical check had
failed slew on four nets.

(33) The whole sign-off run signoff_10 of route_17, SIGNOFF PASS with DRC
and LVS clean, recorded in `Sign-off of release 2.0`_. Global routing left
no gcell edge short of tracks, with 30 edges over the reduced capacity by 33
tracks in all. Hold is the worst of both corners.

(34) ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
b15ff36: SIGNOFF PASS with the figures of signoff_10, DRC and LVS clean,
recorded in `Release 2.0`_.

(35) Sign-off's slack and electrical groups alone on the routed layout
(``make signoff-slack``), worst over modes and corners; hold cells are the
routed ``hold*`` cells. Runs grade_1 to wide_10 are releases 2.1 and 3.0,
whose changes and figures stand in `Closure of the wide-swath derivative`_.

(36) The whole run signoff_11 of both blocks, SIGNOFF PASS for each. The
placed-design check of CI then found the reset trees' new buffers without
supply connections at global placement, which later stages made, and the fix
moved the layouts (grade_9, wide_10).

(37) The whole run signoff_12 of both blocks with ``--record``, SIGNOFF PASS
for each with DRC and LVS clean; its figures are those of runs/signoff.csv.
The derivative's own full-load power, 21.28 mW against 20.30 mW, is a listed
miss.

(39) ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit cbd4f3c: SIGNOFF PASS for both blocks with the figures of signoff_12
and byte-identical DEFs, recorded in `Releases 2.1 and 3.0`_; the derivative's
own power check failed on its listed miss.

(38) Trials of the derivative's full-load power on the layout of wide_10,
each from the floorplan through the power runs in a build folder of its own.

(40) The two aimed attempts of release 3.1 at the derivative's full-load
power, each from synthesis through the power runs in a build folder of its
own, recorded in `Full-load power of the wide-swath derivative`_ with the
trials at the clock-tree stage that led to them. power_4 is not kept.

(41) Sign-off's slack and electrical groups alone on the routed layout
(``make signoff-slack``), worst over modes and corners.

(42) The whole run signoff_13 of the derivative (``make
signoff-mackay_emu_wide SIGNOFF_FLAGS=--record``), SIGNOFF PASS with DRC and
LVS clean and every own check passed, full load 20.18 mW; its figures are
those of runs/signoff.csv. It took 71 minutes.

(43) ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 6c850ae, recorded in `Releases 2.1 and 3.1`_.

(44) The release run repeated from a clean clone of commit 800a885, whose
changes over 6c850ae are records only, on a machine of the same kind set up
anew, with an empty environment but for the tools' paths. It took 83 minutes
and exited 0; section 6 of `Releases 2.1 and 3.1`_.

The record of runs place_1 and place_2 is `First placement`_, and that of
runs cts_1 to route_5 is `First routed layouts`_. Runs from cts_1 on use the
netlist at TAPS = 7. Run route_3 failed the sign-off capacitance limit on one
SRAM read-data pin.

Run route_6 rebuilt the clock tree for power: the idle figure fell from
16.9% to 11.8% of the full load. Its record is `Clock tree power`_.

Run route_7 changed only the order of scan chain 7, so that every chain ends
on a flop with a reset; the four-state check had found ``scan_out[7]``
unknown after a functional reset. Run route_8 sized the outline for 52% after
layout rather than at the floorplan (`Utilization after layout`_).

Runs route_9 and route_10 closed the block at TAPS = 6, whose placed count
comes nearest to the planned 32,000 cells, and with six scan chains on clk and
two on hclk. Route_9 kept the scripts of route_8 to compare placed counts
(`Sizing by filter length`_), and route_10 added the balanced chains (`Closure
at the planned size`_).

Run eco_1 is release 1.1: a maximum transition of 1.0 ns, closed by an ECO
of 675 buffers on the routed database of release 1.0, which the frozen check
holds to release 1.0 in all else. The records of the whole runs signoff_4,
signoff_5 and release_1 quote the worst setup, hold and shift paths and the
worst transitions from the sign-off timing reports. The reports of the runs
in `First whole sign-off run`_, `Second sign-off run`_ and `Final sign-off
run`_ were not kept, so those records quote none.

Runs power_1, route_11 and signoff_6 are release 1.2: narrower clock enables,
a clock tree aimed at 0.2 ns of slew, spare cells and the 1.0 ns bound in the
design's constraints, laid out within the outline and pins of release 1.0.
Route_11 let the repairs use the 2x scan flop, which signoff_6 bars. The
records of signoff_6 and release_3 quote the worst paths and transitions.

Run eco_2 is release 1.3: the blank marker, made in metal on 12 spare cells
of the routed database of release 1.2, whose every layer from Via3 up it
keeps. Its record quotes the paths through the changed nets at both corners
before and after, and the worst paths of its sign-off run.

Runs synth_2 to route_17, signoff_8 to signoff_10 and release_5 are release
2.0, the 125 MHz speed grade of release 1.3, laid out anew within the outline
and pins of release 1.0. Their record is `Closure of the 125 MHz speed
grade`_.

.. _First placement: placement_1.rst
.. _First routed layouts: route_1.rst
.. _Clock tree power: clock_power.rst
.. _Utilization after layout: utilization.rst
.. _First whole sign-off run: signoff_1.rst
.. _Second sign-off run: signoff_2.rst
.. _Final sign-off run: signoff_3.rst
.. _Sizing by filter length: sizing.rst
.. _Closure at the planned size: resize.rst
.. _Sign-off of the resized block: signoff_4.rst
.. _Release 1.0: release_1.rst
.. _ECO of release 1.1: eco_1.rst
.. _Sign-off of release 1.1: signoff_5.rst
.. _Release 1.1: release_2.rst
.. _Power recovery of release 1.2: power_recovery.rst
.. _Sign-off of release 1.2: signoff_6.rst
.. _Release 1.2: release_3.rst
.. _ECO of release 1.3: eco_2.rst
.. _Closure of the 125 MHz speed grade: speed_grade.rst
.. _Closure of the wide-swath derivative: wide_swath.rst
.. _Releases 2.1 and 3.0: release_6.rst
.. _Full-load power of the wide-swath derivative: wide_power.rst
.. _Releases 2.1 and 3.1: release_7.rst
.. _Sign-off of release 2.0: signoff_10.rst
.. _Release 2.0: release_5.rst
.. _Release 1.3: release_4.rst

(45) Whole layouts of the grade, each judged by the layout tools' design area
after each stage and routed, recorded in `Utilization of the grade`_ with the
split of release 2.1's growth by stage. The last, with the routed hold rounds
on sign-off's view, is release 2.2; the figures are those of signoff_15.

(46) Whole layouts of the derivative with the mended crossings, each routed
and its power measured (``make power``): release 3.1's reset and tie steps
back 20.68 mW; global placement keeping no repairs with recovery on the global
routes 20.48 mW; with the trunk resized 20.08 mW but hold -0.027 ns at the
fast corner; the trunk of buf_4 and up only, hold -0.016 ns; hold margin
0.07 ns, hold -0.008 ns; hold margin 0.1 ns, 519 hold cells; the routed
repair's hold margin 0.08 ns, 1,817 hold cells; the routed hold rounds on
sign-off's view (exp19, release 3.2), hold +0.020 ns and 20.08 mW.

(47) ``make signoff-mackay_emu_125 SIGNOFF_FLAGS=--record`` before the routed
hold rounds: SIGNOFF OPEN with 29 checks passed and the utilization goal
open, every own check passed. Its routed repair had padded 239 hold ends, so
the layout was not kept.

(48) The sign-off groups that give figures (design, size, bench, placement,
routing, slack, power, exceptions, sdc, constrained, electrical, clocks,
crossings) with ``--record`` on both blocks at commit fc0ac0c, and ``make
own-checks`` on the same layouts: every group and own check passed.

(49) ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit fc0ac0c, recorded in `Releases 2.2 and 3.2`_: SIGNOFF PASS for the
derivative, SIGNOFF FAIL for the grade on its utilization goal alone, every
own check passed, routed DEFs byte-identical to signoff_15's; 43 minutes,
exit 2.

(50) ``make -j2 signoff`` at commit eed7281, the synchronizer of the compute
reset link inside its wrapper, recorded in `Compute reset link behind the
synchronizer wrapper`_: every check of the sign-off command passed on both
blocks but the record, whose figures were release 3.2's, and the grade's
utilization goal; every own check passed. The derivative's tree left 488
hold cells, so its layout was not kept.

(51) The derivative with its transfer register clocked 0.2 ns ahead
(commit 6290416), in a folder of its own: ``make signoff-slack`` and ``make
power`` passed, 20.28 mW; the layout was kept.

(52) The sign-off groups that give figures with ``--record``: the grade on
the layout of (50), which commit 6290416 leaves unchanged, and the derivative
on that of (51); every group passed.

(53) ``make -j2 signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit f400edc, recorded in `Releases 2.3 and 3.3`_: SIGNOFF PASS for the
derivative, SIGNOFF FAIL for the grade on its utilization goal alone, every
own check passed, routed DEFs equal to the working layouts'; 42 minutes,
exit 2.

.. _Utilization of the grade: utilization_grade.rst
.. _Releases 2.2 and 3.2: release_9.rst
.. _Resets against the clock crossings: reset_crossings.rst
.. _Compute reset link behind the synchronizer wrapper: sync_wrapper.rst
.. _Releases 2.3 and 3.3: release_10.rst
