.. ============================================================================
.. sync_wrapper.rst : compute reset link behind the synchronizer wrapper
.. ============================================================================

Compute reset link behind the synchronizer wrapper
==================================================

1 Change
--------

Every crossing of both blocks went through ``mackay_sync`` or
``mackay_reset_sync`` except one. The level ``answered`` of the compute reset
link entered the hclk domain through two flops written inline in
``rtl/mackay_cfg_cdc.sv`` (``answered_first``, ``answered_sync``), which the
crossing constraints named apart from the wrappers' first stages.

Commit eed7281 puts the two stages in an instance of ``mackay_sync``
(``u_cfg_cdc.u_sync_answered``) with its reset input held inactive, so that
they keep no reset, as before. The first-stage list of
``constraints/crossings.sdc`` is now ``u_cfg_cdc.u_sync_*.first_stage*/D``
alone. No other flop of the RTL samples a level of the other clock outside a
wrapper: ``echo`` and ``echo_late`` follow the synchronized level, and
``fabric_ready`` enters the compute domain through ``u_reset_sync_fabric``.

2 Equivalence
-------------

The synthesized netlists of both blocks differ from those of 9619ec6 only in
the names of the two flops and of the net that the second drives: the same
cells in the same order. ``make equiv-base`` proved the placed netlist of the
new RTL equal to the RTL of 9619ec6, and ``make equiv`` the same netlist
equal to the new RTL, both in the checker's replace mode with registers free
and ``scan_en`` held at 0:

==============  ===========================  ==========================
Proof           Grade                        Derivative
==============  ===========================  ==========================
equiv-base      EQUIVALENT (exit 0)          EQUIVALENT (exit 0)
equiv           EQUIVALENT (exit 0)          EQUIVALENT (exit 0)
test-equiv-base NOT-EQUIVALENT (exit 1),     NOT-EQUIVALENT (exit 1),
                test passes                  test passes
==============  ===========================  ==========================

The bad input of ``test-equiv-base`` is the RTL of 9619ec6 with
``echo_late`` taken out of ``compute_reset``. A first bad input, with
``echo_late`` holding its own value, gave NOT-EQUIVALENT on the derivative
but no answer (exit 2, no relation between the registers found) on the grade;
that is a failure of the check too, but not the one the test asks for, so
the test uses the second. The proof is one-way: each start of the netlist
acts as some start of each RTL. It was run on the layouts of both commits
below.

3 Layouts
---------

Placement, the tree and repair follow the names of cells and nets, so the
same netlist under new names gave new layouts. The grade's moved within its
margins. The derivative's first layout built the transfer register's gated
branch (516 sinks) up to 0.18 ns after the staging registers that feed it
over short wires (``make clock-spread``: 2.289 to 2.474 ns against 2.119 to
2.291 ns in release 3.2, with the AHB registers' gates at about 2.0 to
2.3 ns in both). Hold repair padded 333 transfer inputs after the tree and
158 more ends on the global routes, 488 hold cells against the target of
380. Its clk tree also came out 0.5 ns deeper (latency 2.12 to 3.06 ns
against 1.62 to 2.48 ns, 13 levels against 11).

Commit 6290416 has the derivative clock the transfer register 0.2 ns ahead
(``TRANSFER_CLOCK_LEAD``, built as skew like the read-data lead), so that its
hold no longer rests on how closely the tree balances that branch. The
transfer register launches only into the compute domain, under a bound that
ignores latency. After the tree 75 ends needed hold repair, where the first
layout had 356. The grade keeps no lead, and its routed DEF is the same under
both commits.

========================  ============  ============  ============  ============  ============
Figure                    Grade 2.2     Grade 2.3     Derivative    Derivative,   Derivative
                          (release_9)                 3.2           first layout  3.3
                                                      (release_9)
========================  ============  ============  ============  ============  ============
Setup, slow               +0.145 ns     +0.107 ns     +0.278 ns     +0.063 ns     +0.257 ns
Hold, fast                +0.023 ns     +0.038 ns     +0.020 ns     +0.036 ns     +0.027 ns
Routed hold cells         176           84            146           488           149
Full load                 22.73 mW      23.03 mW      20.08 mW      20.28 mW      20.28 mW
Utilization               52.73%        52.75%        51.74%        51.77%        51.78%
Placed cells              34,987        34,983        33,616        33,958        33,890
========================  ============  ============  ============  ============  ============

Hold cells are the cells named ``hold*`` in the routed DEF, the repair's and
the routed hold rounds' alike. By this count the DEFs of release_9 hold 176
and 146; the figures given for releases 2.2 and 3.2 (177 and 198) were not
reproduced by it.

The derivative's full load rose by 0.20 mW against release 3.2 in both its
layouts. ``make power-split`` of release 3.2 against the kept layout puts it
in the filter's logic (+0.10 mW, its wire capacitance 54.7 pF against
50.2 pF), the repair buffers (+0.07 mW) and the flops (+0.03 mW); the clock
tree's buffers fell by 0.03 mW. The kept layout meets 20.30 mW by 0.02 mW.

4 Runs
------

* signoff_16, ``make -j2 signoff`` on the first layouts: every check of the
  sign-off command passed on both blocks but the record, whose figures were
  those of release 3.2 (grade wire length 3.33e6 against 3.41e6 um,
  derivative setup +0.063 against +0.278 ns), and the grade's utilization
  goal; every own check passed.
* wide_x1, the derivative with the transfer lead in a folder of its own:
  ``make signoff-slack`` and ``make power`` passed (20.28 mW); its routed DEF
  was byte-identical to the one that commit 6290416 then built in the
  checkout.
* signoff_17, the figure groups with ``--record``: grade on the first layout,
  derivative on the kept one; all passed.
* release_10, the release run (``runs/release_10.rst``).

5 Not checked
-------------

The transfer lead was not tried on the grade, which needs no hold repair
there. No other tree or placement setting was tried on the derivative, so
its power margin of 0.02 mW rests on this layout alone.
