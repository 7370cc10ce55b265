.. ============================================================================
.. rebuild_1.rst : releases 1.2 and 1.3 rebuilt from their commit
.. ============================================================================

Releases 1.2 and 1.3 rebuilt
============================

1 Run
-----

The sign-off command's lock check compares a checkout with the files that
are locked today, the testbench of release 1.3 and the limits of the 125 MHz
grade, which commit ec615f4 predates. Run rebuild_1 rebuilt releases 1.2 and
1.3 as the README gives it: a clean clone of the repository, checked out at
ec615f4 in a folder of its own with no locked files beside it, and ``make
signoff SIGNOFF_FLAGS=--release`` with an empty HOME. It ran on 6 threads
beside the working runs of release 2.0 and took 98 minutes.

2 Results
---------

Both releases gave SIGNOFF PASS, with the lock check not applicable, and
every own check passed. The figures equal those of release_4 (runs/release_4.rst).

.. code-block:: text

   SIGNOFF PASS mackay_emu: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=20.849 period_ns=10 setup_slack_ns=1.5035 hold_slack_ns=0.075878 ...
   check_power: PASS full load 19.66 mW (at most 20.30), idle 9.7%, partial 29.0% of it

   SIGNOFF PASS mackay_emu-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=20.871 period_ns=10 setup_slack_ns=1.5035 hold_slack_ns=0.075204 ...
   check_power: PASS full load 19.66 mW (at most 20.30), idle 9.8%, partial 29.1% of it

The record check of each release passed against the ``runs/signoff.csv`` of
commit ec615f4. The kit's extra DRC rules and density were not run, as in
release_4.
