.. ============================================================================
.. interface.rst : MACKAY-EMU ports and registers
.. ============================================================================

=====================================
MACKAY-EMU interface datasheet
=====================================

1 Ports
=======

This datasheet describes both blocks of release 3.3: the 125 MHz grade
``mackay_emu`` (release 2.3 of the grade) and the wide-swath derivative
MACKAY-EMU-W, ``mackay_emu_wide`` (release 3.3, whose ports and registers are
those of release 3.0). Both have the ports, responses and cycle
counts of release 1.3, and the same register map. The derivative holds 4,096
bins per beam and PRI instead of 2,048, so its register fields that hold a bin
or a length are one bit wider, and its identity register reads a value of its
own so that software can tell the two blocks apart. The table below gives what
differs at the interface.

===============================  ======================  ======================
Item                             Grade                   Derivative
===============================  ======================  ======================
``clk``                          125 MHz (8 ns)          100 MHz (10 ns)
Bins per beam and PRI            0 to 2,047              0 to 4,095
ID                               0x4D4B4531 ("MKE1")     0x4D4B4557 ("MKEW")
LINE_LAST field, reset value     [10:0], 0x7FF           [11:0], 0xFFF
WINDOW_LENGTH field              [11:0]                  [12:0]
RANGE_OFFSET field               [10:0]                  [11:0]
First bin after the strobe       96 ns                   120 ns
===============================  ======================  ======================

WINDOW_LENGTH and RANGE_OFFSET reset to zero in both blocks. Below, B is the
width of a bin field, 11 bits in the grade and 12 in the derivative, and BINS
is the number of bins, 2,048 or 4,096.

Every port name starts with its interface's prefix. The receiver and range
compression streams carry I in bits 15:0 and Q in bits 31:16, and neither has
TREADY. The table below lists every port.

=================  ===  =====  =====  =====  =================================================
Port               Dir  Width  Clock  Edge   Function
=================  ===  =====  =====  =====  =================================================
clk                in   1      .      north  compute clock, 125 or 100 MHz
rst_n              in   1      .      north  compute reset, active low
rx_tvalid          in   1      clk    north  receiver sample valid
rx_tdata           in   32     clk    north  sample, I in 15:0, Q in 31:16
rx_tuser           in   2      clk    north  beam ID
tg_pri_strobe      in   1      clk    west   PRI strobe, one cycle high
tg_tx_blank        in   1      clk    west   transmit blanking, level
rc_tvalid          out  1      clk    south  merged bin valid
rc_tdata           out  32     clk    south  bin, I in 15:0, Q in 31:16
rc_tuser           out  1      clk    south  gap flag
rc_tlast           out  1      clk    south  last bin of the line
hclk               in   1      .      west   fabric clock, 50 MHz
ahb_hresetn        in   1      hclk   west   fabric reset, active low, released with hclk
ahb_hsel           in   1      hclk   west   AHB-Lite slave select
ahb_haddr          in   10     hclk   west   byte address
ahb_htrans         in   2      hclk   west   transfer type
ahb_hwrite         in   1      hclk   west   write
ahb_hsize          in   3      hclk   west   transfer size
ahb_hwdata         in   32     hclk   west   write data
ahb_hready         in   1      hclk   west   bus ready
ahb_hrdata         out  32     hclk   west   read data
ahb_hreadyout      out  1      hclk   west   slave ready
ahb_hresp          out  1      hclk   west   error response
scan_en            in   1      .      west   scan shift enable
scan_mode          in   1      .      west   test mode
scan_in            in   8      .      west   scan chain inputs (chains 0 to 5 clk, 6 and 7 hclk)
scan_out           out  8      .      west   scan chain outputs
=================  ===  =====  =====  =====  =================================================

In functional operation ``scan_en`` and ``scan_mode`` must be low. With
``scan_mode`` high and ``scan_en`` low the block works as in functional
operation, but ``rst_n`` is released without its synchronizers (section 4.4).

2 Receiver and timing generator
===============================

A sample is taken in every cycle in which ``rx_tvalid`` is high, since the port
has no backpressure. ``tg_pri_strobe`` marks a PRI in the cycle in which it is
high, and a sample in that cycle belongs to the new PRI. ``tg_tx_blank`` is
sampled together with each sample and makes it a blank. The rules of the input
gate, the filter and the readout are given in the MACKAY-EMU block
specification, section 3.

3 Range compression
===================

One line is sent after each accepted strobe that closes a PRI, with its first
bin exactly 12 cycles after the strobe's cycle and one bin in every following
cycle, so a line of L bins ends 12 + L - 1 cycles after its strobe.
``rc_tlast`` marks the last bin of the line, also when a strobe cuts the line
short.

Every bin is a merged bin or one of two kinds of gap bin, chosen by the rules
of the block specification (section 3.5). A blanked bin has beams present, all
of them blanked, and carries the blank marker so that range compression can
tell a bin under transmit blanking from a bin that no beam covers. The table
below gives what the port shows for each kind, and in a cycle without a bin
(after reset, between lines and after the last bin of a line).

================  =========  ========  ========  ===================  =====
Cycle             rc_tvalid  rc_tuser  rc_tlast  rc_tdata             Rule
================  =========  ========  ========  ===================  =====
Merged bin        1          0         last bin  crossfade or beam    1, 2
                                                 value
Blanked bin       1          1         last bin  0x8000_8000          3
                                                 (-32768 in I and Q)
Uncovered bin     1          1         last bin  0x0000_0000          4
No bin            0          0         0         0x0000_0000          .
================  =========  ========  ========  ===================  =====

In a cycle without a bin ``rc_tdata`` is zero. Releases up to 1.2 send zero for
a blanked bin, as for an uncovered one.

4 AHB-Lite slave
================

4.1 Transfers
-------------

A transfer is taken in the address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Every access is a word access: ``ahb_haddr[1:0]``
and ``ahb_hsize`` are ignored. Reads and writes complete with no wait state and
an OKAY response, except for a refused commit. Writes to read-only or unmapped
addresses are ignored, and reads of unmapped addresses return zero. A read
returns the register contents held after the hclk edge that samples its
address phase.

A refused commit gets the two-cycle ERROR response: ``ahb_hreadyout`` low with
``ahb_hresp`` high in the first data-phase cycle, then both high in the second.

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low and
``ahb_hrdata`` zero.

4.2 Register map
----------------

The registers below are 32 bits wide, with B and BINS as in section 1. Bits
not listed read as zero and are ignored on writes. The per-beam registers of
beam b (0 to 3) lie at 0x100 + 0x40 x b plus the offset given.

=============  =================  ====  ==========  =============================================
Address        Name               Type  Default     Fields
=============  =================  ====  ==========  =============================================
0x000          ID                 RO    per block   identity (section 1)
0x004          PARAMS             RO    0x00000046  [3:0] TAPS, [7:4] beams
0x008          CONTROL            RW    0x00000000  [3:0] BEAM_ENABLE
0x00C          LINE_LAST          RW    BINS - 1    [B-1:0] line length minus one
0x010          COMMIT             WO    .           any write commits the staging copy
0x014          STATUS             RO    .           [0] COMMIT_READY, [1] COMMIT_PENDING,
                                                    [2] COMPUTE_RESET
0x018          DROPPED            RO    0           [15:0] samples dropped beyond bin BINS - 1
0x01C          IGNORED_STROBES    RO    0           [15:0] strobes ignored
0x020          CUT_LINES          RO    0           [15:0] lines cut by a strobe
0x024          COMMITS_APPLIED    RO    0           [15:0] commits acknowledged
0x028          COMMITS_ABANDONED  RO    0           [15:0] commits dropped by a compute reset
b + 0x00       WINDOW_START       RW    0           [15:0] first sample number in the window
b + 0x04       WINDOW_LENGTH      RW    0           [B:0] samples in the window
b + 0x08       RANGE_OFFSET       RW    0           [B-1:0] bin of the window's first sample
b + 0x0C       XFADE_STEP         RW    0           [15:0] weight step towards beam b+1;
                                                    beam 3 has none and reads zero
b + 0x10 + 4t  COEF t (t = 0..7)  RW    0           [11:0] signed tap t; slots t >= TAPS read
                                                    zero and ignore writes
=============  =================  ====  ==========  =============================================

The RW registers form the staging copy. They read back what was written, not
what is in force. STATUS reads back as follows.

=================  ============================================================
Bit                Meaning
=================  ============================================================
COMMIT_READY       a commit would be taken now: no commit pending and the
                   compute domain out of reset
COMMIT_PENDING     a commit is waiting for its acknowledge
COMPUTE_RESET      the compute domain is seen in reset
=================  ============================================================

4.3 Ordering
------------

The cases below are those in which two requests can meet on one address or
resource, with their outcome.

* A read directly after a write to the same register returns the new value.
* A write to COMMIT loads the transfer register at the end of its data phase,
  so it takes every staging write that completed before it, including one in
  the transfer directly ahead of it.
* A commit directly behind an accepted commit gets ERROR, because the first is
  then pending. A read of STATUS directly after an accepted commit shows
  COMMIT_PENDING high.
* A commit taken in the first cycle after COMMIT_PENDING falls meets the
  acknowledge of the previous commit, which is still on its way back. That
  acknowledge completes only the previous commit. The new one stays pending, and
  is not counted in COMMITS_APPLIED, until the strobe that applies it.
* Staging writes while a commit is pending are accepted and go into the staging
  copy only. The next commit takes them.
* A sample in the cycle of an accepted strobe belongs to the new PRI. A strobe
  and the apply of a commit meet at the strobe: the sample in that cycle uses
  the new configuration, the samples before it the old.
* Whether a commit made close to a strobe is applied there or at the next
  accepted strobe is given in the block specification (section 3.6).
* A count and a read of its counter in the same cycle: the read returns a value
  between 2 and 16 hclk cycles old (block specification, section 3.8), so the
  order is free.
* A fabric reset during a commit: the compute domain applies the committed set
  whole or not at all.
* A compute reset during a pending commit: the commit is abandoned and counted.

4.4 Resets seen at the ports
----------------------------

The effects of each reset alone are given in the block specification (section
5). At the ports they show as follows.

* The first sample or strobe that counts after ``rst_n`` rises before clk edge
  E0 is the one sampled at edge E0 + 2.
* The first AHB transfer after ``ahb_hresetn`` rises is served normally,
  including a write followed by a read-back of the same register.
* STATUS.COMPUTE_RESET rises at the second or third hclk edge after ``rst_n``
  falls, however short the pulse, and falls within 11 hclk cycles after
  ``rst_n`` rises. While it is high a commit gets ERROR, and staging writes and
  reads are served normally.
* With ``scan_mode`` high and ``scan_en`` low, the first sample or strobe that
  counts is the one sampled at E0, and STATUS.COMPUTE_RESET behaves as above.
