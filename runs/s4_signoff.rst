.. ==========================================================================
.. s4_signoff.rst : make signoff from a clean checkout of 8995d28
.. ==========================================================================

============================================================
Run s4: make signoff from a clean checkout of commit 8995d28
============================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on eight threads in a fresh
clone of commit 8995d28, with a build folder of its own, from 00:16 to
01:38. Synthesis and every layout stage gave the same final DEF as runs
r7 and s3. The sign-off command took 67 minutes, 51 of them in the
constraint audit of the shift mode at the slow corner. It wrote
``runs/signoff.csv``, which is committed as it was written.

2 Sign-off
==========

The lines below are the command's.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS smolyan_mps: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its main figures are setup slack +52.6 ps and hold slack +3.6 ps over
both modes and all corners, a static drop of 0.43% on VDD and 0.41% on
VSS, 39.14 mW on the workload at the typical corner (29.81 mW of it in
the macros, whose views are typical only and whose figures are
estimates), a clock-pin slew of at most 28.0 ps at the typical corner,
and 792,942 um of signal wire. Paths through the macros rest on their
typical-only views and are estimates.

3 Own checks
============

``make own-checks`` then ran on the same build, with the results below.

==================  ========  ===============================================================
Check               Verdict   Figure
==================  ========  ===============================================================
check-scan          pass      16 chains shifted, no wrong bit
check-vt            pass      SLVT 3.03% of 100,806 instances
check-util          pass      51.72% at the floorplan
check-clock         pass      skew 35.6 and 19.2 ps, insertion 278.5 and 258.7 ps
check-reset-x       pass      0 unknown samples of 18 control outputs, 1,541 samples
check-idle-power    pass      13.74% (1.746 against 12.707 mW)
check-rc            fail      median error 11.75% against 8% (kit table 14.34%)
check-margins       pass      placement off by -23.2 ps, post-CTS by +7.8 ps
==================  ========  ===============================================================

``make signoff`` therefore ended with "missed: own checks". The RC miss
stands in ``signoff/pending`` with the fits that were tried.
