.. ==========================================================================
.. s11_release.rst : release run of release 1.3
.. ==========================================================================

=======================================
Run s11: the release run of release 1.3
=======================================

1 Run
=====

Run s11 is ``make signoff`` from a clean clone of the release commit
ea5b646, on an empty build folder, with an empty home folder and
without ``--record``, on eight threads. It took 32.0 minutes, flow,
hand-off views and own checks included. Synthesis gave the netlist of
the record run s10, and the final DEF is byte for byte that of s10
(``f6c0c610...``).

2 Result
========

The sign-off run ended with::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS smolyan_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the record equals the row of run s10 in
``runs/signoff.csv``: setup slack +63.4 ps, hold slack +2.6 ps,
``power_mw`` 37.546 and ``cell_power_mw`` 7.748 against the goal of at
most 7.951. The clone lies beside the folder of the locked limits, so
the lock check compared them this time and passed.

The own checks then gave:

==================  ==================================================
Check               Result
==================  ==================================================
scan shift          16 of 16 chains, 62 spare flops outside them
threshold share     SLVT 3.21% of the function's instances
utilization         50.80% at the floorplan
clock               core 46.2 ps skew, 310.3 ps insertion; channel
                    16.8 ps and 232.3 ps
four-state reset    7 of 7, no unknown control output
idle power          1.330 mW of 10.285 mW, 12.94%
RC table            fails, 11.43% and 11.47% against 8%
margin table        +10.5 ps and +15.6 ps off, fitted on v2 and v3
shadow test         169 of 169
gate enable test    181 of 181
spare report        9 of 9, worst register 33.9 um from a cluster
==================  ==================================================

``make signoff`` therefore ended with "missed: own checks". The RC
table is the one item in ``signoff/pending`` that fails.

3 CI
====

``.ci/run`` from a fresh clone of ea5b646 with an empty home folder ran
beside this run and passed in 9 minutes 36 seconds. Its lock check had
no locked limits to compare there and said so.
