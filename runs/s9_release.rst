.. ==========================================================================
.. s9_release.rst : release run of release 1.2
.. ==========================================================================

======================================
Run s9: the release run of release 1.2
======================================

1 Run
=====

Run s9 is ``make signoff`` from a clean clone of the release commit
afe51c8, on an empty build folder, with an empty home folder and
without ``--record``, on eight threads. It took 44.5 minutes, flow and
hand-off views included. Synthesis gave the netlist of run m20, and the
final DEF is byte for byte that of m20 and of the record run s8
(``88efe3d8...``).

2 Result
========

The sign-off run ended with::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS smolyan_mps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure of the record equals the row of run s8 in
``runs/signoff.csv``: setup slack +88.2 ps, hold slack +6.1 ps,
``power_mw`` 37.649, ``cell_power_mw`` 7.847 against the goal of at
most 7.951. The clone lies outside the folder that holds the locked
limits, so the lock check had nothing to compare; ``signoff lock`` in
the working tree passes.

The own checks then gave:

==================  ==================================================
Check               Result
==================  ==================================================
scan shift          16 chains shift, 16 passed
Vt share            SLVT 2.83% of 97,232 logic instances, limit 25%
utilization         50.97% at the floorplan, window 50% to 54%
skew, insertion     core clock 46.9 ps and 342.1 ps, channel clock
                    27.1 ps and 252.3 ps, limits 80 ps and 350 ps
four-state reset    no unknown in 1,541 samples of 18 control outputs
idle power          1.320 mW against 10.484 mW, 12.59%, limit 15%
RC table            fails: 11.46% at global route, 11.84% on routed
                    lengths, limit 8%
margin table        0.0 ps and 0.0 ps off, limit 30 ps (table of m20)
shadow test         169 passed, 0 failed
==================  ==================================================

``make signoff`` therefore ends with ``missed: own checks``, as the RC
table's pending row states.

3 CI
====

``.ci/run`` from a fresh clone of afe51c8 with an empty home folder
passed in 13 minutes 43 seconds, while run s9 was running beside it.
