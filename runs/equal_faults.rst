.. ============================================================================
.. equal_faults.rst : a fault of the readout that no output can show
.. ============================================================================

A fault of the readout that no output can show
==============================================

1 Fault
-------

In ``rtl/mackay_readout.sv``, line 519, the upper bound of the second
presence select of ``overlap_read`` written as ``BEAMS-0`` in place of
``BEAMS-1``::

    assign overlap_read = |(read_bin.present[BEAMS-2:0] & read_bin.present[BEAMS-1:1]);
    assign overlap_read = |(read_bin.present[BEAMS-2:0] & read_bin.present[BEAMS-0:1]);

``present`` has BEAMS bits, ``[BEAMS-1:0]``. The faulty select is BEAMS bits
wide and its top bit, ``present[BEAMS]``, lies outside the field, so a read
gives it as unknown. The left operand is BEAMS-1 bits wide, and the AND widens
it with a zero at the top. The top bit of the AND is therefore zero whatever
the extra bit reads, and its lower BEAMS-1 bits are ``present[k] &
present[k+1]`` as before, so ``overlap_read`` is the same for every value of
the bin record, in every cycle and in both modes. No output of either block
can show the fault, and no test that drives the ports can catch it.

The file ``tests/cases/equal_faults/overlap_read_range.fault`` holds the
changed line and this reason. Two checks now stand on it.

* ``make equiv-faults`` proves the placed netlist of each block equal to a
  copy of the RTL with the line changed.
* The log check of synthesis fails on a select past the range of its signal,
  so synthesis of the block refuses the fault (``make test-synth-log``
  synthesizes the faulty copy and must see the check fail).

2 What was run
--------------

All runs at commit 96e5d6d with the fault applied to a copy, or at commit
1ec7fae with the new targets, on both blocks unless a row says otherwise.

==============================  ==========================  ==========================
Run                             Grade                       Derivative
==============================  ==========================  ==========================
Sign-off design and bench on    14 of 14 and 16 of 16       not run
the faulty RTL                  items passed
Synthesized netlist of the      the RTL's, byte for byte    the RTL's, byte for byte
faulty RTL
Placed DEF of the faulty RTL    the RTL's (same digest)     the RTL's (same digest)
equiv-fault: placed netlist of  EQUIVALENT (exit 0), under   EQUIVALENT (exit 0), under
the RTL against the faulty RTL  a minute                    a minute
equiv-base in the faulty copy:  EQUIVALENT (exit 0)         EQUIVALENT (exit 0)
its placed netlist against the
RTL of 96e5d6d
Log check of synthesis on the   FAIL: select past the       FAIL: select past the
faulty copy                     range, unknown at a clock   range, unknown at a clock
                                or a control                or a control
==============================  ==========================  ==========================

The proofs are one-way, in the checker's replace mode with registers free,
``scan_en`` held at 0 and an unknown of the RTL free to take any value: each
start of the netlist acts as some start of the RTL. They were run in both
directions, the netlist of the RTL against the faulty RTL and the netlist of
the faulty RTL against the RTL, and ``make equiv`` proves the netlist against
the RTL. That the two RTL texts behave alike rests on the argument of section
1; the proofs show it for the netlists that both give. The unknown bit meets
a zero in the AND, so its freedom cannot change ``overlap_read``, and
``scan_en`` reaches nothing of ``overlap_read``.

3 Tests of the checks
---------------------

``make test-equiv-faults`` runs ``equiv-fault`` on three bad inputs, and
``make test-synth-log`` the log check on the faulty copy:

========================================  ==============================  ==============================
Bad input                                 Grade                           Derivative
========================================  ==============================  ==============================
``shown_faults/compute_reset_echo``:      NOT-EQUIVALENT (exit 1), fails  NOT-EQUIVALENT (exit 1), fails
compute reset link without its second     as it should                    as it should
echo stage
``shown_faults/overlap_read_off``:        no answer (exit 2), fails as    no answer (exit 2), fails as
``overlap_read`` held low                 it should                       it should
``bad_faults/missing_line``: old line     fails before any proof          fails before any proof
not in the RTL
Faulty copy through synthesis             log check fails on the select   log check fails on the select
========================================  ==============================  ==============================

On the readout the proof finds no difference in time, though the ports show
it: with ``overlap_read`` held low, and, tried once on the grade only, with
the blank marker replaced by the result and with the I product formed from
the Q difference, it ended without an answer, as it found no relation
between the registers. Two jobs with the reset named, tried on the first of
them on the grade, had no answer after 15 minutes and were stopped. A pass
of ``equiv-fault`` is a proof; a readout fault that it does not pass is not
shown to be seen at a port, which the bench and the sign-off mutants must
do. ``compute_reset_echo`` shows that the proof finds a difference where
one lies within its reach. The tool's own lines stand in
``tools/README.rst``, section 4.

The synthesized netlists and placed DEFs of both blocks at commit 1ec7fae, in
the CI run on a clean clone of it (8.6 minutes, empty HOME, passed), have the
digests of those at 96e5d6d, and the commits since change no file that the
layout steps read, so the layouts and figures of release_10 stand; the
routed layouts were not compared.

4 Not run
---------

The derivative's bench was not run on the faulty RTL; its netlist and
placement were the RTL's, byte for byte. The RTL was not run through a lint
of the kit's or the team's rules, which ask for models of every cell. The
simulators' warnings on the faulty RTL were not read.
