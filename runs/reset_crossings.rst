.. ============================================================================
.. reset_crossings.rst : resets against the clock crossings
.. ============================================================================

Resets against the clock crossings
==================================

1 Cause
-------

Three faults lay in the crossing unit that both blocks share.

* A commit pending at a compute reset that ended before the fabric's next
  hclk edge was applied after the reset, while the fabric counted it in
  COMMITS_ABANDONED. The request synchronizer reset low, so the compute side
  armed at its first edge out of reset without a low request having passed
  the synchronizer, and the request was still high until the fabric saw the
  reset.
* Each reset restarted one end of the status-copy handshake. A transition
  already in one synchronizer, with the one that the restarted end made,
  left two transitions in the loop, so copies came every one or two hclk
  cycles, reads showed counts younger than 2 hclk cycles, and a copy could be
  taken while the snapshot changed.
* The compute reset reached hclk logic straight from the asynchronous
  assertion of its hclk reset synchronizer: STATUS, the commit response, the
  request, two clock-gate enables and, through the read multiplexer,
  ``ahb_hrdata`` inside a data phase. None of these paths was timed.

2 Fix
-----

The compute reset now crosses as a level with an answer. A compute reset
clears ``answered`` at once. The fabric sees it through a two-flop
synchronizer and answers with ``echo``. The compute side raises ``answered``
on seeing echo, and counts itself linked once echo has fallen again. The
fabric holds the compute domain as in reset while the synchronized level or
either of two echo stages shows it, so no fabric register sees ``rst_n`` but
through synchronizer flops, and a read returns what was held after its
address-phase edge.

After a compute reset the compute side takes a request only once linked and
after it has seen the request low, by which time the fabric has dropped and
counted every request raised before it saw the reset. The request
synchronizer resets high.

Both ends of the status handshake restart together. The compute end is held
with its acknowledge low while it is not linked and, through a reset
synchronizer in the clk domain fed by a register that ``ahb_hresetn`` clears,
while the fabric is in reset. The fabric end restarts with its request raised
after its own reset and while it sees the compute reset. Every copy therefore
waits for the acknowledge of a snapshot loaded after its request, and the
snapshot, which has no reset, holds still while it is copied.

The documented timing moved with the fix (block specification, sections
3.6, 3.8 and 5; interface datasheet, sections 4.1 and 4.4).

=========================================  ===========================  ================================
Event                                      Before                       After
=========================================  ===========================  ================================
STATUS.COMPUTE_RESET after ``rst_n``       at once, asynchronously      2nd or 3rd hclk edge
falls
Pending commit dropped and counted         1st hclk edge                3rd or 4th hclk edge
Counter copies read zero                   from the 1st hclk edge       from the 3rd or 4th edge until
                                                                        the first copy after
                                                                        COMPUTE_RESET falls
COMPUTE_RESET after ``rst_n`` rises        2nd hclk edge                within 11 hclk cycles
Counter copies after ``ahb_hresetn``       first copy at once           zero until the first copy, by
rises                                                                   the 8th hclk edge
COMPUTE_RESET in ``scan_mode``             follows ``rst_n``            as in functional operation
=========================================  ===========================  ================================

3 Tests
-------

The testbench model took the new windows, and each fault got steps inside
existing runs (testbench notes, section 3.3). Each fails on the RTL before the
fix and passes after it, on both blocks, with seed 1 in the simulator.

============================  ====================================================  ================================
Steps                         Before the fix                                        After
============================  ====================================================  ================================
compute_reset, short pulses   grade: 35 bins covered after short pulse 2, and a     pass, both blocks, seeds 1 to 8
                              merged bin where an uncovered one was due; both:
                              ahb_hrdata changed to 0x00000006 inside the data
                              phase of a read
compute_reset and             zeros too early (0x00000000 where 0x00000004 or       pass, both blocks, seeds 1 to 8
fabric_reset, copy age        0x00000005 were allowed) and stale copies after a
                              fabric reset; derivative: counts too young (0x1e
                              where 0x1b to 0x1d were allowed)
registers, rst_n in a data    ahb_hrdata changed to 0x00000004 inside the data      pass, both blocks, seeds 1 to 8
phase                         phase; grade: a commit got ERROR where the model
                              allows only OKAY
============================  ====================================================  ================================

In the derivative a clk edge falls 2 ns after every hclk edge, so its compute
side never leaves a short reset before the fabric's next edge, and the first
fault could not reach its range-compression port there. Its short-pulse steps
failed before the fix through STATUS, COMMITS_ABANDONED and ``ahb_hrdata``.
The specification of these releases gave no bound for the first copy after
COMPUTE_RESET fell; the testbench holds it to 16 hclk cycles after the latest
fall that the datasheet allows.
