.. ============================================================================
.. specification.rst : MACKAY-EMU block specification
.. ============================================================================

======================================
MACKAY-EMU multi-swath echo merger
======================================

1 Design
========

MACKAY-EMU merges the echoes of four receive beams of a SAR receiver into one
range line for each pulse repetition interval (PRI). Samples arrive from the
receiver at up to one per cycle, interleaved by beam. Each beam's samples inside
its echo window pass through one shared six-tap fractional-delay FIR and are
written into that beam's bank for the current PRI. After the next PRI strobe the
banks of the finished PRI are read in range order, adjacent beams are
crossfaded where their swaths overlap, and one merged bin per cycle is streamed
to range compression, exactly 12 cycles after the strobe.

Release 3.1 builds two blocks from one source, each one flat level on IHP
SG13G2 with the AHB-Lite fabric clock ``hclk`` at 50 MHz, asynchronous to the
compute clock ``clk``. The 125 MHz grade, ``mackay_emu``, is released as 2.1:
it runs ``clk`` at 8 ns at the slow corner and holds 2,048 bins per beam and
PRI in eight 1024 x 64 single-port SRAMs. The wide-swath derivative
MACKAY-EMU-W, ``mackay_emu_wide``, serves receive windows that span twice the
range: it holds 4,096 bins per beam and PRI in eight 2048 x 64 SRAMs and runs
``clk`` at 10 ns. In all else both blocks keep release 2.0: the four beams, the
gate, the filter, the banks, the readout merger with the blank marker, the
registers, the ports, the 12-cycle latency and the throughput. The table below
gives what differs.

================================  ==================================  ==================================
Item                              Grade                               Derivative
================================  ==================================  ==================================
Top module and cell name          ``mackay_emu``                      ``mackay_emu_wide``
Block name of build and sign-off  ``mackay_emu_125``                  ``mackay_emu_wide``
Release                           2.1                                 3.1
Design file                       ``design.json``                     ``design_wide.json``
``clk`` at the slow corner        8 ns (125 MHz)                      10 ns (100 MHz)
Bins per beam and PRI (BINS)      2,048                               4,096
Words per SRAM (WORDS)            1,024                               2,048
Bin, address and length fields    11, 10 and 12 bits                  12, 11 and 13 bits
Identity                          0x4D4B4531 ("MKE1")                 0x4D4B4557 ("MKEW")
SRAM                              RM_IHPSG13_1P_1024x64_c2_bm_bist    RM_IHPSG13_1P_2048x64_c2_bm_bist
Die                               4,586.64 x 1,163.61 um              4,048.80 x 2,208.78 um
================================  ==================================  ==================================

Each block takes its sizes from its own package ``mackay_pkg``
(``rtl/grade/mackay_pkg.sv`` or ``rtl/wide/mackay_pkg.sv``) and its SRAM
wrapper from the same folder. The rest of the RTL is shared, and the top
module is written once, under the name that the design file gives. Below,
BINS and WORDS stand for the figures of the block at hand. Ports and
registers are given in the MACKAY-EMU interface datasheet.

2 Formats
=========

The number formats below are used throughout.

=================  ===========================================================
Quantity           Format
=================  ===========================================================
I, Q sample        16-bit two's complement, I in bits 15:0, Q in bits 31:16
Blank marker       I = Q = -32768 (0x8000); never produced by the arithmetic
Coefficient        12-bit two's complement, unity 1024 (2^10)
Filter output      sum over taps of c x s, full precision, rounded half up
                   at 2^10, saturated to -32767 .. +32767
Crossfade weight   16-bit unsigned, unity 32768 (2^15), at most 32768
Crossfade output   a + w(b - a), full precision, rounded half up at 2^15,
                   saturated to -32767 .. +32767
=================  ===========================================================

Rounding half up at 2^n means adding 2^(n-1) to the full-precision value and
shifting right arithmetically by n bits, so that -0.5 rounds to 0 and +0.5 to
+1. I and Q are computed separately and in the same way. The word growth and
the choice of output bits follow the fixed-point analysis of "Implémentation FPGA
de la FFT entière" (integer FFT on FPGA), sections "Multiplicateur" and
"Augmentation de la profondeur de bits".

3 Function
==========

3.1 PRI and reset
-----------------

A PRI starts at an accepted strobe and ends at the next one. A strobe is the
cycle in which ``tg_pri_strobe`` is high. It is accepted when it is the first
strobe after a compute reset, or when it comes at least 32 cycles after the
last accepted strobe. Any other strobe is ignored: it is counted in
IGNORED_STROBES and has no other effect.

Before the first accepted strobe after a compute reset no PRI is open, and every
sample is dropped without being counted.

3.2 Input gate
--------------

Each beam b counts its own samples from the strobe. The sample presented in the
strobe's cycle belongs to the new PRI and has number n = 0. A sample of beam b
(``rx_tuser`` = b) with number n is inside the window when

* beam b is enabled (CONTROL.BEAM_ENABLE[b]),
* WINDOW_START[b] <= n < WINDOW_START[b] + WINDOW_LENGTH[b].

Its bin is k = RANGE_OFFSET[b] + n - WINDOW_START[b]. A sample inside the window
with k > BINS - 1 (2,047 in the grade, 4,095 in the derivative) is dropped and
counted in DROPPED. A sample outside the window is dropped without being
counted. The sample counter saturates at 65535, and a sample with n = 65535 is
never inside a window.

A sample that is accepted while ``tg_tx_blank`` is high in the same cycle is a
blank. It keeps its bin, is stored as the blank marker and enters the filter
history as zero.

Every field used for a sample is taken from the configuration in force for the
sample's PRI (section 3.6).

3.3 Fractional-delay filter
---------------------------

Let x_b(0), x_b(1), ... be beam b's accepted samples of one PRI, in arrival order,
with a blank taken as 0 + 0j. The filter output for the m-th sample is

    y_b(m) = sum for t = 0 .. TAPS-1 of COEF[b][t] x x_b(m - t)

with x_b(j) = 0 for j < 0, so the history restarts at the first accepted sample
of each beam in each PRI and no sample of an earlier PRI reaches the output. I
and Q are filtered separately with the same real coefficients, rounded and
saturated as in section 2. TAPS is 6 (section 9). COEF[b][t] for t >= TAPS does not exist.

The value written for a sample is the blank marker for a blank, and y_b(m)
otherwise.

3.4 Banks
---------

Each beam has two banks, one SRAM each: bank 0 is used in PRIs of even parity
and bank 1 in PRIs of odd parity. The first PRI after a compute reset has
parity 0 and each accepted strobe toggles it. Bins 0 to BINS - 1 lie in words
0 to WORDS - 1, two bins to a word. The value of bin k goes into word k / 2,
bits 31:0 for an even k and bits 63:32 for an odd k. Only the half words
of accepted samples are written, so a bin that no sample of this PRI reached
keeps older contents, which the readout never uses.

The extent of beam b in a PRI is the range of bins from its first to its last
accepted sample. Because the bins of one window are consecutive, every bin of the
extent is written in that PRI. A beam with no accepted sample has no extent.

3.5 Readout merger
------------------

At each accepted strobe other than the first after a compute reset, the
finished PRI's line is streamed on the range-compression port. The line has
L = LINE_LAST + 1 bins, with LINE_LAST and the crossfade steps taken from the
configuration in force during the finished PRI. LINE_LAST resets to BINS - 1,
a full line. Bin j is sent in the cycle 12 + j after the strobe's cycle, with
``rc_tvalid`` high and ``rc_tlast`` high on bin L - 1, so a line of L bins
ends 12 + L - 1 cycles after its strobe.

For bin j, beam b is present when j lies in its extent. A present beam is
blanked when its stored value for j is the blank marker. The output of bin j is
chosen as follows:

1. the lowest k for which beams k and k+1 are both present and not blanked:
   the crossfade of a = beam k and b = beam k+1 with weight w_k(j);
2. otherwise the lowest present beam that is not blanked: its value;
3. otherwise, when at least one beam is present, so that every present beam is
   blanked: the blank marker in I and Q, with ``rc_tuser`` (gap) high;
4. otherwise, with no beam present: zero, with ``rc_tuser`` high.

Releases up to 1.2 send zero in rule 3, as in rule 4.

The weight of pair k (k = 0, 1, 2) is zero in the first bin in which beams k and
k+1 are both present, and grows by XFADE_STEP[k] in every later bin in which both
are present, blanked or not, saturating at 32768. Because extents are ranges of
bins, the bins in which both are present form one range starting at bin s_k,
and w_k(j) = min(32768, XFADE_STEP[k] x (j - s_k)).

3.6 Configuration and apply
---------------------------

The configuration exists in three copies: the staging copy, written and read
back over AHB; the transfer register; and the active copy in the compute domain.
A write to COMMIT loads the transfer register from the staging copy and raises a
request. The compute domain applies the transfer register at the first accepted
strobe after it has seen the request, and acknowledges it. The whole committed
set is therefore in force from one PRI on, and a PRI never sees part of a
commit.

The configuration in force for a PRI is the active copy after any apply at the
PRI's opening strobe. A commit whose data phase ends at least 4 clk cycles plus
2 hclk cycles before the clk edge that samples an accepted strobe is applied at
that strobe or earlier. One that ends later may be applied at that strobe or at
the next. STATUS shows the commit as pending until the acknowledge has returned.

A commit made while a commit is pending, or while STATUS shows the compute
domain in reset, gets an ERROR response and changes nothing. One taken before
the fabric sees the compute reset is answered OKAY, is never applied and is
counted in COMMITS_ABANDONED. COMMIT_PENDING falls, and COMMITS_APPLIED counts,
within 16 hclk cycles after the strobe that applies the commit.

A fabric reset withdraws a pending commit. The committed set is then applied
whole if the accepted strobe comes before the compute domain sees the request
fall, and not at all otherwise. The compute domain sees the request fall within
three clk edges of ``ahb_hresetn`` falling, so an accepted strobe sampled at the
third edge or later never applies the withdrawn commit. A commit withdrawn by a
fabric reset is never counted in COMMITS_APPLIED, even when it is applied.

3.7 Cut lines
-------------

A line is cut only by a PRI shorter than the line. A line whose strobe was
accepted T cycles before the next accepted strobe sends only the bins j < T,
when T < L. The last bin sent, T - 1, carries ``rc_tlast``, and the line is
counted in CUT_LINES. The next line follows with its first bin 12 cycles after
its own strobe, so the stream has no gap between them. A strobe that is
ignored does not cut a line.

A PRI of L cycles or more leaves the line whole. With L to L + 10 cycles, for
example a PRI of BINS to BINS + 10 cycles behind a full line, the next strobe
comes while the last bins of the line are still in the readout. The line is
then sent whole while the next PRI's samples are written.

3.8 Status counters
-------------------

The counters DROPPED, IGNORED_STROBES, CUT_LINES, COMMITS_APPLIED and
COMMITS_ABANDONED are 16 bits wide and saturate at 65535. COMMITS_APPLIED counts
acknowledged commits and COMMITS_ABANDONED commits dropped by a compute reset,
both in the fabric domain.

The first three count in the compute domain and are copied together to the
fabric domain under a handshake. Each copy is held still until its acknowledge
has passed a two-flop synchronizer in the fabric domain, so a read shows a count
that is at least 2 and at most 16 hclk cycles old. The age is counted from the
clk edge that samples the event at the port to the hclk edge of the read's
address phase. A compute reset sets the three copies to zero at the third or
fourth hclk edge after ``rst_n`` falls, and the bounds hold across it. After a
fabric reset the copies read zero until the first copy, which is taken by the
eighth hclk edge after ``ahb_hresetn`` rises.

4 Pipeline
==========

Both blocks have the same pipeline, budgeted at their own clock. The write path
is counted in clock edges from the cycle in which a sample is at the receiver
port. The budget of a stage is the time from the clock edge of the registers
that launch into it to the setup of the registers at its edge, with the 0.3 ns
setup uncertainty taken off, at 8 ns in the grade and 10 ns in the derivative.

====  ============================================================  =======  ==========
Edge  Write path stage                                              Grade    Derivative
====  ============================================================  =======  ==========
1     receiver input registers at the north pins; strobe and        3.2 ns   5.2 ns
      blanking input registers at the west pins
2     gate register: window test, blank flag, bin, PRI parity,      7.7 ns   9.7 ns
      first-of-window flag, beam one-hot
3     operand registers: sample, history and coefficients of that   7.7 ns   9.7 ns
      beam
4     product registers                                             7.7 ns   9.7 ns
5     word registers, one per beam: sum, round, saturate, blank     7.7 ns   9.7 ns
      marker, pairing with the held even half word
6     SRAM input registers at the pins of the strip that the        7.7 ns   9.7 ns
      sample's parity selects
7     SRAM write                                                    6.1 ns   8.9 ns
====  ============================================================  =======  ==========

When the last sample of a PRI reaches the word registers, every beam's held
half word is written in the same cycle, each to its own SRAM, so the last write
of a PRI takes place at edge 6 after the strobe.

The readout is counted in edges from the strobe's cycle.

====  ============================================================  =======  ==========
Edge  Readout stage                                                 Grade    Derivative
====  ============================================================  =======  ==========
1     strobe input register at the west pins                        2.7 ns   4.7 ns
2     strobe accepted; extents, line length and steps captured;     7.7 ns   9.7 ns
      apply
3     bin sequencer                                                 7.7 ns   9.7 ns
4     presence and crossfade weights                                7.7 ns   9.7 ns
5     read request transport                                        7.7 ns   9.7 ns
6     read address registers at the read strip                      7.7 ns   9.7 ns
7     SRAM read                                                     6.1 ns   8.9 ns
8     read-data registers at the SRAM pins                          8.5 ns   10.1 ns
9     transport to the centre, half-word select, blank test and     8.5 ns   10.1 ns
      blanked flag, pair choice
10    crossfade products                                            7.7 ns   9.7 ns
11    sum, round, saturate, gap flag                                7.7 ns   9.7 ns
12    output registers at the south pins, carrying bin 0            7.7 ns   9.7 ns
====  ============================================================  =======  ==========

The blanked flag marks a bin for rule 3 of section 3.5. It travels with the
valid, gap and last flags of the bin to edge 12, where it selects the blank
marker for the output registers.

The first read of a bank (edge 7) follows its last write (edge 6), so no SRAM
sees a read and a write in one cycle and no word is read before it is written.
The strobe-to-first-bin latency is exactly 12 cycles on every line.

The port stages take what the neighbours leave: the period less the 4.5 ns
receiver and 5.0 ns timing-generator input budgets, and the period less the
4.0 ns range-compression output budget for the path from the output registers
to the south pins (3.7 ns in the grade, 5.7 ns in the derivative). The port
budgets are the same in both blocks, those of the 100 MHz releases, because
the delays outside the block do not shrink with the period.

The SRAM clock, the read and the edge-9 transport are budgeted as one chain
over two cycles, with leads in the clock tree that each block sets from its
own budget. The table below gives the leads at the slow corner over the other
registers of the compute clock, the select registers being those of the parity
and the half word.

=============================================  =======  ==========
Clock pins                                     Grade    Derivative
=============================================  =======  ==========
SRAM clock pins (``A_CLK``)                    1.6 ns   0.8 ns
Read-data registers, edge-9 select registers   0.8 ns   0.4 ns
=============================================  =======  ==========

In the grade the read takes 7.72 ns from ``A_CLK`` to ``A_DOUT`` at the slow
corner with the 5% derate, more than a cycle less the uncertainty. The SRAM
clock pins lead by 1.6 ns, which the SRAM input stage pays (edges 7 of both
tables, 6.1 ns against paths of about 3 ns). The read-data registers lead by
0.8 ns, so the read gets 8.8 ns less the uncertainty and so does the transport
from the read-data registers to the merge operands.

In the derivative the read takes about 9.5 ns derated, and with about 0.33 ns
of register setup and the 0.3 ns uncertainty it needs 10.13 ns, which a 10 ns
cycle cannot hold from a common clock arrival. The SRAM clock pins lead the
read-data registers by 0.4 ns, so the read gets 10.4 ns less the uncertainty,
and so does the transport from the read-data registers to the merge operands.
The SRAM lead of 0.8 ns over the input registers is set by hold at the SRAM
inputs (section 6) rather than by the read. A larger lead would raise the
insertion delay of the tree on a die whose farthest SRAM clock pin lies about
3.5 mm from ``clk``, and with it hold cells and clock power.

In both blocks the select registers of edge 9 load from edge 7 copies of the
same flags, which leaves them the period less their lead and the uncertainty
(6.9 ns and 9.3 ns). Each read-data register is clocked no later than the
registers that capture from it.

Reset recovery is budgeted like a stage: the second stage of the compute reset
synchronizer reaches every clear pin within 7.7 ns in the grade and 9.7 ns in
the derivative, less the recovery time, and the fabric reset likewise within
its 20 ns clock. In shift mode, where ``rst_n``
bypasses the synchronizers, its arrival at the clear pins is bounded by one
compute period, 8.0 ns in the grade and 10.0 ns in the derivative.

5 Resets
========

Both resets are asserted asynchronously and are active low. The table below
gives the effect of each reset alone.

=================  ==========================================================
Reset              Effect
=================  ==========================================================
``rst_n``          Clears the active copy to the register defaults (all beams
                   off), the extents, the PRI state and the compute-domain
                   counters, and stops the output (``rc_tvalid`` low). The
                   fabric domain sees the compute domain in reset from the
                   second or third hclk edge after ``rst_n`` falls, however
                   short the pulse. At the next edge it drops a pending
                   request and counts it in COMMITS_ABANDONED. It answers
                   COMMIT with ERROR until it sees the compute domain out of
                   reset, within 11 hclk cycles after ``rst_n`` rises.
``ahb_hresetn``    Clears the staging copy, the request, the AHB slave and the
                   fabric counters. The transfer register keeps its contents,
                   so a capture that races the reset takes the whole committed
                   set. The compute domain keeps its configuration and keeps
                   running.
=================  ==========================================================

``rst_n`` is released through a two-stage synchronizer. When ``rst_n`` rises
before clk edge E0 (with setup met), the first sample or strobe that counts is
the one sampled at edge E0 + 2. Values sampled earlier have no effect and are not
counted.

With ``scan_mode`` high and ``scan_en`` low the block runs as in functional
operation, except that ``rst_n`` bypasses its synchronizer and acts on every
compute flop directly, and ``ahb_hresetn`` bypasses the one of the compute end of
the status handshake. The first sample or strobe that counts is then the one
sampled at E0. The fabric domain sees the compute reset as in functional
operation.

``ahb_hresetn`` is released in step with hclk, as AHB-Lite requires, and resets
the AHB slave directly. The first transfer whose address phase is sampled at the
first hclk edge after its release is served normally.

After its own reset the compute domain takes a request only once the fabric
domain has seen the reset and the request has then been seen low, so a request
raised before the fabric domain saw the reset is never applied afterwards.
The compute domain holds a level set by its reset until the fabric domain
has answered it, and the fabric domain sees the compute domain in reset from
that level, through a two-flop synchronizer.

6 Memories
==========

Each beam has two SRAMs, one for each bank: RM_IHPSG13_1P_1024x64_c2_bm_bist
of the kit (784.48 x 336.46 um) in the grade and
RM_IHPSG13_1P_2048x64_c2_bm_bist (784.48 x 626.7 um) in the derivative. Bank 0
of all four beams lies in the west strip and bank 1 in the east strip, so one
line's readout takes all its operands from one strip while the writer feeds the
other. Memory enable and read enable are raised only for a beam present in the
word being read, and write enable only for a real write. The half-word mask is
driven by two registers for each SRAM, one for each half. ``A_DLY`` is tied
high and the BIST inputs are tied inactive in the wrapper.

The SRAM timing that sets the pipeline is given below, from the kit's Liberty
at the smallest input slew and load. The two SRAMs differ only in the read.

====================  ===========  ========  =========  ========
Arc                   SRAM         Slow      Typical    Fast
====================  ===========  ========  =========  ========
clock to read data    1024 x 64    7.27 ns   4.34 ns    2.67 ns
clock to read data    2048 x 64    8.99 ns   5.39 ns    3.33 ns
hold, data and mask   both         1.05 ns   0.64 ns    0.41 ns
hold, address         both         0.85 ns   0.52 ns    0.34 ns
setup, enables        both         0.32 ns   0.20 ns    0.14 ns
====================  ===========  ========  =========  ========

In the grade the read takes 7.27 ns at the smallest slew and 7.72 ns as laid
out with the 5% derate, which a cycle of 8 ns less the 0.3 ns uncertainty
cannot hold. The SRAM clock pins are clocked 1.6 ns ahead of the registers at
the slow corner, and the read-data registers 0.8 ns ahead (section 4), so the
read has 8.5 ns to the setup of registers that sit in the rows beside the
``A_DOUT`` pins on unbuffered wires. In the derivative the read takes about
9.5 ns as laid out, and the leads of 0.8 ns and 0.4 ns give it 10.1 ns to the
same registers.

The input registers at the pins give about 0.3 ns from clock to output against
up to 1.05 ns of hold at the slow corner. The grade's lead of 1.6 ns clears it
with room, and the derivative's lead of 0.8 ns is set to clear it. Delay cells
mend what remains at the fast corner, where the lead built in the tree is
shorter.

7 Clocks and modes
==================

The two clocks are asynchronous. The table below gives them in each mode.

=====  ========  ==========  =======  ======================  ==========================
Clock  func,     func,       shift    Uncertainty setup/hold  Registers
       grade     derivative
=====  ========  ==========  =======  ======================  ==========================
clk    8 ns      10 ns       40 ns    0.3 / 0.05 ns           all but the fabric domain
hclk   20 ns     20 ns       40 ns    0.6 / 0.05 ns           AHB slave, staging copy,
                                                              transfer register, fabric
                                                              side of the crossings
=====  ========  ==========  =======  ======================  ==========================

Every net's transition is held to a tenth of the functional clk period, 0.8 ns
in the grade and 1.0 ns in the derivative, in both modes and at every corner.
Slow edges cost short-circuit current in the gates that they drive and widen
the window in which coupling can upset a net. The 100 MHz releases held 1.0 ns
by the same rule, and release 1.0 only the Liberty default of 2.5 ns.

Only these signals cross between the clocks: the request and acknowledge of a
commit, the transfer register (held still from the commit until the
acknowledge), the status snapshot of the compute counters under its own
handshake, the level that a compute reset sets and the fabric domain's answer
to it, and the fabric reset into the reset synchronizer of the snapshot's
handshake in the compute domain. Each control bit crosses through a two-flop
synchronizer, an instance of the synchronizer wrapper ``mackay_sync`` or, for a
reset, ``mackay_reset_sync``, and no fabric register sees ``rst_n`` but
through one. The wires into the first stages, the skew of the transfer
register and of the snapshot, and ``rst_n`` and the register that carries the
fabric reset at the clear pins in the compute domain are each bounded by one
compute period (8 ns or 10 ns).

In the derivative the transfer register is clocked 0.2 ns ahead of the other
hclk registers at the slow corner, built as skew in the tree, so that its hold
from the staging copy, 516 short paths behind one clock gate, does not rest on
how closely the tree balances that gate's branch. The register launches only
into the compute domain, under a bound that ignores clock latency.

In ``scan_mode`` the reset synchronizers are bypassed so that the reset ports
control every flop directly and shifting never resets the design. Clock gates
are the latch-based sg13g2_slgcp_1 behind a wrapper, with ``scan_en`` on the
test enable. Scan chains 0 to 5 hold the clk flops and chains 6 and 7 the hclk
flops, so no chain mixes clocks and no lockup latch is needed. Within each clock
the chains are balanced to one flop, and the longest chain stays within 10% of
the mean of all eight, which sets the shift time. In the functional mode the
scan ports carry no function and are timed with half a period of their chain's
clock each way: 4.0 ns in the grade and 5.0 ns in the derivative for chains 0
to 5, and 10 ns for chains 6 and 7 in both.

Each block's constraints of the functional and shift modes
(``constraints/mackay_emu_125/`` and ``constraints/mackay_emu_wide/``) set its
clk period and read the shared constraints of that mode and of the crossings,
which derive every figure above that depends on the period.

8 Power
=======

Power is the standard-cell power at the typical corner (1.20 V, 25 C), with
the SRAMs left out, from activity simulated at the block's own period. The
table below gives the limits of each block.

============  =========================  =========================
Load          Grade, at 8 ns             Derivative, at 10 ns
============  =========================  =========================
Full load     at most 25.4 mW            at most 20.30 mW
Partial load  at most 40% of full load   at most 40% of full load
Idle          at most 15% of full load   at most 15% of full load
============  =========================  =========================

The grade's limit holds the energy per cycle of release 1.2's limit, 20.30 mW
at 10 ns, at 8 ns (20.30 x 10 / 8 = 25.375 mW). The derivative runs at 10 ns
and keeps the limit of releases 1.2 and 1.3.

Every pipeline stage loads only when its valid bit is set, and every register
group with such an enable is behind a clock gate. The readout datapath loads
only for a bin in which some beam is present, so a bin with no beam present
clocks only the control flags. The output registers load the result of a
merged bin and the marker of a blanked bin. Otherwise they load zero only while
the port shows a merged bin or the marker, so that a run of uncovered bins
holds them at zero.
Multiplier operands come only from gated registers that load only for an
accepted sample, which holds the multipliers still when there is nothing to
compute. In the idle run the SRAMs are not enabled, the filter and writer are
stopped, and the readout streams gap bins with its datapath held.

The register groups below have a narrower enable of their own, because their
values change far less often than their stage loads. None of them changes
what is read.

==========================================  ===================================
Register group                              Loads
==========================================  ===================================
Crossfade weights, presence and parity in   for a bin with an overlapping
the readout delay stages (edges 5 to 8)     pair, or whose presence or parity
                                            differs from the stage's copy
Crossfade difference, weight and products   for a bin with an overlapping
(edges 9 and 10)                            pair, and once after it to load
                                            zero
Read request flags                          while a read is requested, and
                                            for the two cycles that clear it
Writer pairing and presence flags           while a sample, a held half word,
                                            a write or an accepted strobe is
                                            in flight
SRAM enables and read flag of a strip       for an access to that strip, and
                                            for the two cycles that clear it
AHB data-phase registers                    for a transfer, and for the
                                            cycles that clear its flags
==========================================  ===================================

A weight is read only for a pair of its own bin, and the presence bits that
travel with the bin load it at every stage, so a skipped load is never used.
The data-phase address is read only with a write or read flag.

9 Size
======

TAPS is the sizing parameter of the design, accepted from 4 to 7 with the
throughput unchanged. The planned size of about 32,000 cells counts the block
as placed, with scan, the clock tree, hold cells and repair. The table below
gives both settings that were built through routing with the same scripts.

=============================  ==================  ======  ===========  ============
TAPS                           Cells synthesized   Flops   Clock gates  Cells placed
=============================  ==================  ======  ===========  ============
6                              24,303              5,579   130          31,779
7                              26,785              5,951   134          35,010
6, release 1.2                 24,248              5,581   141          34,765
6, release 1.3                 24,311              5,584   141          34,765
6, release 2.0                 24,260              5,584   141          35,008
=============================  ==================  ======  ===========  ============

TAPS is set to 6, whose placed count came nearest to 32,000. Release 1.2
places 34,765 cells, 8.6% over the estimate. Its narrower clock enables add
11 clock gates, and the rest of the growth is buffers and hold cells of the
repairs, which meet the 1.0 ns bound and time on sign-off's wire values. Its
320 spare cells and their 96 tie cells are counted apart. Release 1.3 is
synthesized from its patched RTL for equivalence only; its layout is that of
release 1.2 with three spare flops and nine spare gates made design cells,
which the placed count leaves apart with the other spares.

Release 2.0 places 35,008 cells at 8 ns, 9.4% over the estimate and 243 more
than release 1.2, with its 320 spare cells and their 96 tie cells again
counted apart. Its routed layout holds 103 hold cells, where that of release
1.2 held 769. Its cell area, fill and spares left out, is 643,513 um2, 3.6%
over release 1.2's 621,120 um2: the clock tree grew by 14,156 um2 with its
buf_8 and buf_16 cells and the repair and port buffers by 13,323 um2 at
8 ns, while the hold cells shrank by 4,754 um2 (counted from the routed DEFs
of both releases by cell name).

Release 2.1 of the grade and the derivative are counted in the same way and
held to the same estimate. The derivative's logic differs from the grade's
only in the width of its bin, address and length fields. In the whole
sign-off run signoff_12, release 2.1 places 35,306 cells (10.3% over the
estimate) with 174 hold cells and 663,562 um2 of cells. In the whole sign-off
run signoff_13, release 3.1 of the derivative places 33,390 cells (4.3% over)
with 210 hold cells and 624,879 um2, against 33,357 cells, 99 hold cells and
637,477 um2 in release 3.0, whose clock leaves were larger. All areas are by
sign-off's count, which gave release 2.0 651,869 um2. The grade's growth of
1.8% was not broken down by cause.

In the record run signoff_17, release 2.3 of the grade places 34,983 cells
(9.3% over the estimate) with 84 hold cells and 638,052 um2 of cells, and
release 3.3 of the derivative 33,890 cells (5.9% over) with 149 hold cells and
624,513 um2. Against release 2.1 the grade's cells fell by 25,510 um2, with
its tie cells shared, smaller reset trees and clock leaves, no buffers kept
from global placement and setup slack given back on the global routes
(grade utilization record). Hold cells are counted in the routed DEF.

10 Floorplan
============

10.1 Arrangement
----------------

Both blocks are laid out from the data flow in the same way. Each SRAM strip
holds one bank, bank 0 in the west and bank 1 in the east. A strip is a 2 x 2
of SRAMs with 20 um halos: two SRAMs along the north core edge in R0, with
their pins facing south, and two along the south edge in MX, with their pins
facing north. Beams 0 and 1 are north, beams 2 and 3 south. The SRAM input
registers sit along the pins in the channel between the two rows, and each
read-data register is fixed in the rows beside its own ``A_DOUT`` pin, about
20 um from it. The gate and filter lie in the centre below the receiver pins,
and the readout near the range-compression pins. The AHB slave, the staging
copy, the crossing and the control unit are placed by timing in the west half
of the centre, between the filter and the west strip, and reach their
west-edge pins along the channel.

The receiver pins, ``clk`` and ``rst_n`` lie on the north edge between the
strips, the range-compression pins on the south edge between the strips, and
all other pins on the west edge within the channel. Signals route on Metal2 to
Metal5. The grid has Metal1 rails, Metal5 straps over the SRAMs down to their
Metal4 supply pins, and TopMetal1 straps over the whole block, which are its
supply pins. TopMetal2 is left to the chip. The clock enters near the north
centre and is distributed along the long axis to both strips, with each clock
gate at the median of its registers and the SRAM clock pins taken off the tree
ahead of the other registers by the block's lead (section 4). The register
clock pins aim at 0.2 ns of slew at the slow corner, because a flop's
clock-pin energy stays flat up to 0.33 ns and the sharper aim of earlier
releases built the leaves of 8x buffers. From release 2.0 the tree takes
buffers up to the 8x size under a 16x root, which cut the insertion delay by
about 1.1 ns against a tree of buffers up to the 4x size, and with it the hold
that the 5% derate costs on the unshared part of each clock path.

The standard-cell area carries spare cells, so that a later change of function
can be made in the metal layers alone. They stand in groups on a grid of 360 x
230 um. Each group holds two inverters, two two-input NANDs, two two-input
NORs, an AND-OR-invert (A21OI), a two-input multiplexer, a buffer and a scan
flop with reset, with three tie cells that hold their inputs low. Their places
are fixed before placement, their outputs are open, and repair, resizing,
fill and the scan chains leave them out. They are counted apart from the
design's size. The grade has carried 32 groups since release 1.2, and no row
of its core lies more than 323 um from a group. The derivative carries 45
groups on the same grid over its own core.

10.2 Grade
----------

The grade is a 4:1 rectangle between the receiver on the north long edge and
range compression on the south long edge, with its SRAMs flush with the core
edges. The outline of release 1.0 was derived from the measured area, as
below, so that the routed block came out at the specification's 52%
utilization. The chip's floorplan holds that outline and the pins, so from
release 1.2 the outline is fixed at these figures and each pin keeps its
layer, shape and place. Both blocks are held to at most 52.12% utilization,
the figure at which the planned cells fill the outline in whole rows and
sites. The grade of release 2.3 routes at 52.75%, over that goal: at 8 ns
and a 0.8 ns transition bound the repair buffers the transport to the SRAM
strips and every net of more than eight loads, and the growth over the scan
netlist came to 16.7% where the outline allows 10.7% (grade utilization
record).

===========================================  ========================
Quantity                                     Value
===========================================  ========================
Cells of the synthesized netlist             454,854 um2
Growth of the flops into scan flops          80,980 um2
Growth in the clock tree, hold and repair    13% of the two above
Eight SRAMs, 784.48 x 336.46 um each         2,111,569 um2
Core at 52%, 4:1, whole rows and sites       4,566.24 x 1,141.56 um
Die, 10.08 um margin                         4,586.64 x 1,163.61 um
Channel between the SRAM rows                468.6 um
Centre between the strips                    1,348.3 um
===========================================  ========================

Release 1.3 places no new cell. It is made in the metal layers of the routed
layout of release 1.2, with spare gates for its changed logic and three spare
flops as the blanked-flag registers of section 4. Those three flops become
design registers and are stitched into three different clk chains.


10.3 Derivative
---------------

The derivative's outline is derived from the routed cell area of release 2.0,
whose logic it shares, and its eight SRAMs at the specification's 52%
utilization, as below. Its die area is at most 9,060,000 um2.

===========================================  ===============================
Quantity                                     Value
===========================================  ===============================
Cells and taps, routed, release 2.0          651,870 um2
Eight SRAMs, 784.48 x 626.7 um each          3,933,069 um2
Core at 52%                                  8,817,190 um2
Core, whole rows and sites                   4,028.64 x 2,188.62 um
                                             (8,393 sites by 579 rows)
Die, 10.08 um margin                         4,048.80 x 2,208.78 um
                                             (8,942,908 um2)
Strip, two SRAMs and their halos             1,608.96 um wide
Channel between the SRAM rows                935.22 um
Centre between the strips                    810.72 um
===========================================  ===============================

The channel is the core height less two SRAMs. The north SRAMs stand 2.52 um
below the core edge, so the placed rows are 931.44 um apart.

The 52% rule fixes the core area, so the height of the channel sets the width
of the centre, which the 256 transport nets from the read-data registers to
the merge operands cross. With the grade's channel of 468.6 um the core would
be about 5,120 um wide and the centre about 1,900 um. The channel of 935 um
narrows the centre to 811 um, which shortens each transport net by about
0.5 mm on average. That is about 128 mm of wire on the 256 nets, or about
22 pF, worth about 0.8 mW at the activity of random data at 10 ns against the
full-load limit of 20.30 mW. The narrower centre also brings the farthest SRAM
clock pin closer to ``clk``. The block is a 1.83:1 rectangle.

The derivative has the grade's pins on the same edges and layers, in the same
order and at the same pitch, with each edge's group centred on its edge of
the new outline. They were moved from the grade's floorplan by
``scripts/move_pins.py`` (``make wide-pins``). The routed block of release
3.3 is at 51.78% utilization: its cells come out under release 2.0's measured
area, which sized the outline, since at 10 ns repair adds fewer buffers than at
8 ns.
