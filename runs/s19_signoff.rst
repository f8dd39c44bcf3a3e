.. ==========================================================================
.. s19_signoff.rst : sign-off run of release 1.6 with the mutant proofs
.. ==========================================================================

===========================================================
Run s19: sign-off run of release 1.6 with the mutant proofs
===========================================================

1 Run
=====

Run s19 is ``make signoff`` from a clean clone of commit 7573291, on an
empty build folder, with an empty home folder, on eight threads and
without ``--record``. The commit holds release 1.6's RTL and flow and
adds ``make table-sweep`` and ``make closed-window`` to the own checks.
The whole run took 58 minutes: the flow 3 minutes, the sign-off run 30
minutes and the own checks 24 minutes, 16 of them in the two proofs.

2 Result
========

The sign-off run ended with::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS smolyan_mps-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The final DEF and netlist are byte for byte those of the release run
s18 (sha256 ``222173c473ed177c...`` and ``579f5bd24da8a297...``), and
every own check gave s18's verdict and figure. The two new checks
passed::

    PASS table_sweep.proof: equivalent, the miter's output is 0 in every reachable state (427 s)
    PASS proof: outputs equal in every cycle from reset, 0:08:34 elapsed

The starting utilization (54.30%) and the RC table (11.46% and 11.41%)
missed, so ``make signoff`` ended with "missed: own checks", and the
block is not signed off as a whole.

3 Not checked
=============

CI did not run beside this run.
