.. ==========================================================================
.. s2_signoff.rst : whole sign-off run on run r3
.. ==========================================================================

====================================
Run s2: whole sign-off run on run r3
====================================

1 Run
=====

The routed design of run r3 was judged by ``signoff run
signoff/smolyan_mps.toml -D run=r3 -j 8`` with the crossing entries of
commit ffda966, both modes and every corner. The run took 81 minutes.

2 Results
=========

The lines below are the command's.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    ERROR sdc          0 of 1 items passed
            error run: openroad had not finished after 60 minutes; see
            .../timing/shift/SS/audit.log
    ERROR exceptions   (the same run)
    ERROR constrained  (the same run)
    ERROR clocks       (the same run)
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for smolyan_mps
    SIGNOFF FAIL smolyan_mps (not signed off): 24 passed; failed: clocks,
    sdc, constrained, exceptions, record

Its figures include setup slack +134.2 ps and hold slack +5.7 ps over
both modes and all corners, 61.96 mW on the workload, a die of
37,788 um2 and 807,240 um of signal wire.

3 Diagnosis and next step
=========================

The constraint audit walks the ports one by one. At the slow corner it
finished the functional mode in 52 minutes and had reached the command
port's data bits in the shift mode when the one-hour time-out stopped
it. The four checks that read the audit could therefore not be judged.
The configuration now sets ``patience = 3``, which triples every
time-out. The record check needs a run with ``--record`` whose file is
committed.
