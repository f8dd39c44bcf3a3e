.. ==========================================================================
.. s16_release.rst : release run of release 1.5
.. ==========================================================================

=====================================
Run s16: release run of release 1.5
=====================================

1 Run
=====

Run s16 is ``make signoff`` from a clean clone of commit 2b65d43, on an
empty build folder, with an empty home folder, on eight threads and
without ``--record``. The whole run took 46.4 minutes. The flow
rebuilt every stage from synthesis, and its final DEF and netlist are
byte for byte those of the record run s15 (sha256 ``e06b6e60...`` and
``3d7bf66f...``).

2 Result
========

The sign-off run ended with::

    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_power_mw: 9.1371 (at most 8.945) [open: ...]
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN smolyan_mps-900 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the lock included, and the record check found
every figure equal to the rows that s15 wrote. The power goal is the
only item open, so the grade is not signed off. The own checks gave the
same verdicts and figures as in s15: scan, Vt share, clock, reset,
idle power (14.00%), the shadow test (170 of 170), the gate enable
test (181 of 181), the spare report and the throughput sweep (44 of 44)
passed, and the utilization (54.38%), the RC table (11.53% and 11.77%)
and the margin table's placement figure (+53.6 ps off) missed, so
``make signoff`` ended with "missed: own checks". The stage slacks of
the margin check are line for line those of s15. ``make cancel-gap``
came after this commit and is not part of the run.

3 Not checked
=============

CI ran from a fresh clone of the same commit beside this run, at a lower
priority, and passed in 23 minutes 14 seconds, over the 20-minute aim
because the two runs shared the machine.
