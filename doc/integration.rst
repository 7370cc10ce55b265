.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

================================
MACKAY-EMU integration notes
================================

1 Views
=======

The block is delivered as one hard macro, ``mackay_emu``. The Makefile builds
every view from the repository; none is committed. The table below lists them.

=====================  ===========================================  ==================
View                   File                                         Target
=====================  ===========================================  ==================
Layout                 ``build/final/mackay_emu.gds``               ``make layout``
Abstract               ``build/final/mackay_emu.lef``               ``make views``
Timing, slow corner    ``build/final/mackay_emu_slow.lib``          ``make views``
Timing, fast corner    ``build/final/mackay_emu_fast.lib``          ``make views``
Netlist                ``build/final/mackay_emu.v``                 ``make views``
Parasitics             ``build/final/mackay_emu.spef``              ``make views``
Constraints            ``constraints/func.sdc``, ``shift.sdc``      committed
=====================  ===========================================  ==================

Each Liberty view is written in a session with only its own corner loaded,
from constraints without a driving cell, so the fast view carries fast
clock-to-output delays.

2 Outline, pins and supplies
============================

The outline is a 4:1 rectangle. The receiver pins, ``clk`` and ``rst_n`` lie on
the north edge between the SRAM strips, the range-compression pins on the south
edge between the strips, and all other pins on the west edge. Signal pins are
on Metal2 to Metal5. The block's supply pins are its TopMetal1 straps (VDD and
VSS), which run across the whole block. TopMetal2 is free for the chip's grid,
which should drop onto every TopMetal1 strap.

The static IR-drop limit of 2% per rail holds for the block's own grid, fed on
its TopMetal1 straps. The chip's grid down to those straps adds its own drop,
so the chip must budget the two together.

3 Clocks and resets
===================

``clk`` (100 MHz) and ``hclk`` (50 MHz) are asynchronous and need no phase
relation. The clock tree inside the block starts at each clock pin; its
insertion delay is given in the Liberty views. ``rst_n`` may be asserted and
released at any time, and its release is synchronized inside the block.
``ahb_hresetn`` must be released in step with ``hclk``, as AHB-Lite requires,
because it resets the AHB slave directly. Each reset may be applied alone; the
effect is given in the block specification (section 5).

4 Test
======

``scan_mode`` and ``scan_en`` must be held low in functional operation. In test
mode the eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 5
shift on ``clk`` and chains 6 and 7 on ``hclk``, at up to 25 MHz. The SRAMs' BIST
ports are tied off inside the block, so the memories are tested through the
functional path only.

5 Latency to range compression
==============================

The first bin of every line leaves exactly 12 clk cycles after the cycle in which
the accepted strobe is at ``tg_pri_strobe``. Range compression can arm its window
at that offset.
