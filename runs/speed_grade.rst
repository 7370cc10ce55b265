.. ============================================================================
.. speed_grade.rst : closure of the 125 MHz speed grade
.. ============================================================================

Closure of the 125 MHz speed grade
==================================

1 Starting point
----------------

Release 2.0 runs the function of release 1.3 with ``clk`` at 8.0 ns at the
slow corner, laid out anew in the outline and pins of release 1.0. Its RTL is
that of release 1.3 with the blank marker written in (commit e8fc6b9), and no
RTL change was needed after it, so RTL freeze stands at that commit.

Synthesis at 8 ns gave 24,268 cells, 5,584 of them flops, and estimated the
clock missed by 0.04 ns (run synth_2), which every run from cts_3 on takes.
The figure of 24,823 cells, missed by 0.03 ns from a filter product to a
bank-writer word, that this record first gave as an earlier synthesis was
the total of the run that keeps the units apart for their counts; no change
of comments moves the netlist (design review H23). The flow of
release 1.2, unchanged but for the 8 ns constraints, then placed the design
(run place_3). With ideal clocks and the SRAM clock pins given a latency of
-1.0 ns, the placed design showed the three problems that the plan foresaw:

================================  ========  ===============================================
Path                              Slack     Cause
================================  ========  ===============================================
SRAM read into ``read_data``      -0.44 ns  7.72 ns of read with no SRAM lead (ideal
                                            clocks), the register placed by timing
Edge 9 into ``mix_difference``    -0.51 ns  from ``g_delay[8].held_parity``: 1.5 ns of
                                            buffering to the 256 parity selects, then the
                                            blank test and the 17-bit difference
Read data of the east strip to    +0.30 ns  1.37 ns from the register to the first gate,
``mix_difference``                          over about 1.5 mm
Filter products, bank writer      -0.01,    logic of synthesis at 8 ns
words                             +0.14 ns
SRAM input pins, 1.6 ns lead      +2.89 ns  a half-mask register's path reaches the pin
                                            at 4.0 ns
================================  ========  ===============================================

2 Stage budgets
---------------

The budgets of every stage stand in the block specification, section 4. The
SRAM clock, the read and the edge-9 transport are one chain over two cycles.
The SRAM input stage had 2.9 ns to spare with a 1.6 ns lead, so the SRAM
clock pins lead the other registers by 1.6 ns (insertion delay of the slow
SRAM view, ``SRAM_CLOCK_LEAD``), and the read-data registers and the two edge-9
select registers (``held_parity`` and ``held_half`` of ``g_delay[8]``) lead
them by 0.8 ns. The read then has 8.8 ns and the transport 8.8 ns, each less
the 0.3 ns uncertainty. The select registers load copies of edge-7 flags and
keep 6.9 ns. No stage was added and no logic moved between stages.

3 Changes to the flow
---------------------

Each change below was judged at placement or at global routing, on the
flow's repair and on sign-off's wire values at the slow corner, before any
detailed routing.

* The 512 read-data registers are fixed in the rows beside their ``A_DOUT``
  pins after the power grid (``flow/read_registers.tcl``), about 20 um from the
  pin across the halo, and their input nets may not be buffered.
* The SRAM lead rose from 0.8 to 1.6 ns, and the read-data and select
  registers got their 0.8 ns lead as a clock latency that the tree builder
  builds as skew (``flow/clock_prepare.tcl``).
* The read-data nets route on Metal4 and Metal5, with repair's repeaters.
* The layout constraints bound ``scan_en`` by one compute period. With its
  4.0 ns input delay, the clk to hclk edges left 4 ns to reach the fabric's
  clock gates, and repair at global routing chased -3.93 ns there. In the
  sign-off modes ``scan_en`` is a constant (functional) or has 30 ns (shift).
* The clock tree may take sg13g2_buf_8 and an sg13g2_buf_16 root.
* Every output port keeps a buffer through the repairs
  (``flow/clock_finish.tcl``).
* No scan chain starts or ends on a register clocked ahead: a scan port's
  register must lie within 0.5 ns of the mean clock arrival.
* Repair of slew aims 10% under the bound at placement and global routing,
  and a last stage repairs the routed layout on extracted wires
  (``tools/route_repair.tcl``) before fill.

The flow's settings at 8 ns follow the plan below. Each one that differs from
the stock flow of the platform has its reason in ``flow/config.mk``.

=================================  ===============================  =====================================
Setting                            Value                            Reason
=================================  ===============================  =====================================
Outline, pins, halo                those of release 1.0, 20 um      the chip's floorplan holds them
Placement density                  0.60                             as release 1.2, 53% routed
Estimated wires                    sign-off's values by corner      repair sees the slews and slacks
                                                                    that sign-off extracts
SRAM lead, read lead               1.6 ns, 0.8 ns                   the two-cycle chain of section 2
Tree                               leaves of 8, 0.2 ns of slew,     fanout limit of 8, insertion and
                                   skew bound 0.2 ns, buf_1 to      hold cells (section 4)
                                   buf_8 and a buf_16 root
Hold margin of repair              0.1 ns                           route_12 kept +0.071 ns of sign-off
                                                                    hold at the fast corner with it
Slew margin of repair              10%, 20% on the routed layout    the 0.8 ns bound on extracted wires
Signal layers                      Metal2 to Metal5, read data on   limits; Metal5 is free over the
                                   Metal4 and Metal5                channel
Global routing capacity            Metal2 0.60, Metal3 0.40,        pin access crowds the lower layers
                                   Metal4 and Metal5 0.15
=================================  ===============================  =====================================

The table below gives the runs. Runs grt_1 to grt_3 ran side by side from the
same netlist, each from the floorplan to global routing, and differ only as
given. Slack is the flow's own figure at the end of its repair at global
routing unless stated.

=========  ================================================  ===========  =============  ================
Run        Change                                            Setup (ns)   Hold cells     Outcome
=========  ================================================  ===========  =============  ================
cts_3      read-data registers at the pins, SRAM lead 1.6,   +0.006       338 after the  repair at global
           read lead 0.8, read data on Metal4 and Metal5     after the    tree, 832      routing chased
                                                             tree         more at        -3.93 ns on
                                                                          global         ``scan_en``
                                                                          routing
grt_1      cts_3 with ``scan_en`` bounded by 8 ns            -0.411       355 + 919 +    hold cells far
                                                             (170 ends)   105            over 380
grt_2      grt_1 with buf_8 and a buf_16 root in the tree    +0.374       126 + 134      taken
grt_3      grt_2 with a hold margin of 0.05 ns               +0.382       49 + 183       not taken
route_12   grt_2 routed                                      +0.358       260            sign-off failed
                                                             (sign-off)                  a port buffer
route_13   the layout tool's setting that keeps port         not read     not read       or2 stayed on
           buffers, at the floorplan                                                     ``ahb_hresp``
route_14   output buffers restored after the tree            +0.376       255            signoff_8 failed
                                                                                         port skew, slew
                                                                                         and the rtl check
route_15   no chain starts or ends on a register clocked     not read     not read       own checks
           ahead                                                                         of signoff_8
route_16   slew repair 10% under the bound, filter           +0.372       101            signoff_9 failed
           registers under ``[[retimed]]``                                               slew on 4 pins
route_17   repair of the routed layout on extracted wires    +0.258       103            signoff_10,
                                                             (sign-off)                  SIGNOFF PASS
=========  ================================================  ===========  =============  ================

4 Hold cells and the clock tree
-------------------------------

After the global routing of cts_3, 608 of its 1,170 hold cells sat before
the D pins of the transfer register of the configuration crossing, and 268
before scan inputs of the same register. The transfer register and the AHB
registers that load it are both on ``hclk`` and lie in the same area of the
west centre, but the transfer register is behind its own clock gate, and with
a tree of buffers up to sg13g2_buf_4 the ``hclk`` registers were clocked after
2.25 to 2.30 ns, with 0.28 ns between them by the timer. The 5% derate on the
part of the clock paths that two registers do not share then asked for a
delay cell on almost every bit. grt_1 kept that tree and that count. The buf_8
and buf_16 root of grt_2 took the ``clk`` insertion from 2.50-4.27 ns to
1.15-2.93 ns and the ``hclk`` insertion from 2.06-2.13 ns to 1.81-1.86 ns, and
the hold cells fell to 126 after the tree and 134 at global routing.

The tree plan is:

* leaves of at most eight registers, aimed at 0.2 ns of slew at the slow
  corner;
* buffers from sg13g2_buf_1 to buf_8 and an sg13g2_buf_16 root; the tree
  builder also took buf_8 leaves and buf_16 at the head of some gated
  branches;
* each clock gate at the median of its registers before the tree;
* the SRAM clock pins 1.6 ns ahead of the registers, by the insertion delay
  of the slow SRAM view;
* the read-data and edge-9 select registers 0.8 ns ahead, built as skew;
* gated branches balanced against each other and the free branches within
  0.2 ns by the tree builder.

The tree of route_17 gives the figures below at the slow corner, on
sign-off's extraction of signoff_10 (``make clock-spread``, ``make
route-report``). Arrival counts from the edge at the clock port.

============================================  =====================================
Quantity                                      Slow corner
============================================  =====================================
SRAM clock pins                               1.03 to 1.20 ns, 1.57 to 1.75 ns ahead
                                              of the registers at their pins
Read-data registers (8 gated branches)        1.98 to 2.17 ns
Registers of the other 133 gated branches     1.90 to 2.94 ns
Free branches: clk (122), hclk (55)           1.13 to 2.87 ns, 0.92 to 1.97 ns
Clock gates, clock pin and output             0.92 to 2.59 ns, 1.13 to 2.75 ns
Spread inside a gated branch                  median 0.010 ns, at most 0.106 ns but
                                              0.826 ns in ``g_delay[8]``'s record
                                              branch, which holds the two select
                                              registers clocked ahead
Hold cells of the routed block                103
============================================  =====================================

The eight branches of widest spread, from ``build/reports/clock_spread_slow.txt``
(arrivals in ns: at the gate's clock pin, at its output, at the first and
last register; levels of buffers below the head):

.. code-block:: text

   head                                         sinks  gate_in gate_out    first     last levels
   clk                                            122        -        -    1.132    2.874   4-11
   hclk                                            55        -        -    0.917    1.973    4-9
   u_readout.g_delay[8].u_gate_record.u_cell       53    1.428    1.658    2.014    2.840    2-7
   u_strip0.u_gate_pin.u_cell                      16    2.051    2.268    2.789    2.895    3-3
   u_readout.u_gate_busy.u_cell                    33    2.158    2.404    2.849    2.930    3-3
   u_strip1.u_gate_pin.u_cell                      16    2.186    2.409    2.780    2.846    2-2
   u_strip1.g_beam[3].u_gate_data.u_cell           66    2.187    2.397    2.883    2.940    3-3
   u_readout.u_gate_descriptor.u_cell             140    1.942    2.181    2.827    2.882    3-4

At the fast corner the SRAM lead built in the tree shrinks to 0.66 to 0.70 ns,
with the registers at 1.12 to 1.14 ns.

5 What failed on the way
------------------------

* The first global routing of cts_3 repaired against a bound that no sign-off
  mode has (``scan_en`` into the fabric's clock gates) and added 832 hold cells.
* The layout tool's setting that keeps port buffers, given at the floorplan
  (``tools/README.rst``), did not stop the
  repairs from driving ``ahb_hresp`` by an or2.
* signoff_8 failed three checks on route_14. The first flop of a scan chain
  was a read-data register, 0.686 ns ahead of the mean arrival at the port
  registers (at most 0.5 ns). Two nets read 0.810 and 0.808 ns of slew
  against 0.8 ns. The rtl check paired none of the filter's 600 operand and
  product registers, though it paired the same names on release 1.2's
  netlist, and then failed the 256 bank-writer words that they feed. The
  equivalence tool proves the final netlist equal to the RTL (``make
  equiv-final``), and those registers are listed under ``[[retimed]]``.
* A slew margin of 10% in repair did not hold: signoff_9 read four nets over
  the bound, worst 0.956 ns at ``_21536_/A1``, on cells that setup repair at
  global routing had placed after its own slew repair. The repair of the
  routed layout mended them.
* A hold margin of 0.05 ns saved 28 cells in grt_3. It was not taken, since
  route_12's sign-off hold slack at the fast corner was +0.071 ns with the
  margin of 0.1 ns.

6 Result
--------

The whole sign-off run signoff_10 of route_17 gave SIGNOFF PASS at 8 ns
(``runs/signoff_10.rst``), and the release run release_5 repeated it from a
clean clone of commit b15ff36 with the same layout and figures
(``runs/release_5.rst``). The table below gives the two slacks of the chain
over two cycles on sign-off's extraction (``make read-stage``).

==========================================  ==========  ==========
Path                                        Slow        Fast
==========================================  ==========  ==========
SRAM read into the read-data registers      +0.257 ns   +5.016 ns
Read-data registers onward (edge 9)         +0.814 ns   +5.029 ns
Hold at the read-data registers             +6.045 ns   +2.147 ns
Hold at the SRAM input pins                 +0.909 ns   +0.359 ns
==========================================  ==========  ==========

The worst setup path of the block is the SRAM read, +0.258 ns, whose SRAM
clock pin leads its read-data register by 0.57 ns. The edge-9 transport,
the worst path of release 1.2 at +1.504 ns in 10 ns, now has +0.814 ns in
8 ns. The hold cells fell from 769 in release 1.2 to 103.
