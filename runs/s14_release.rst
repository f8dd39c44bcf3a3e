.. ==========================================================================
.. s14_release.rst : release run of release 1.4
.. ==========================================================================

=======================================
Run s14: the release run of release 1.4
=======================================

1 Run
=====

Run s14 is ``make signoff`` from a clean clone of the release commit
512c766, on an empty build folder, with an empty home folder and
without ``--record``, on eight threads. It took 37.1 minutes, release
1.3's flow, the change, its hand-off views and the own checks included.
Release 1.3's final DEF is byte for byte that of s11 (``f6c0c610...``),
and the change's final DEF, its table of spares used, its hand-off
netlist and the patched RTL's netlist are byte for byte those of the
record run s12.

2 Result
========

The sign-off run of ``signoff/smolyan_mps-eco2.toml`` ended with::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 511 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS smolyan_mps-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the record equals the row of run s12 in
``runs/signoff.csv``: setup slack +60.0 ps, hold slack +1.5 ps,
``power_mw`` 37.551 and ``cell_power_mw`` 7.754 against the goal of at
most 7.951, 78,856 synthesized cells of the patched RTL, and cells
added, removed, resized and moved all 0. The clone lies beside the
folder of the locked limits, so the lock check compared them.

The own checks then gave the results of s12:

==================  ==================================================
Check               Result
==================  ==================================================
scan shift          16 of 16 chains, the used spare flop in chain 5
four-state reset    7 passed, no unknown in 1,541 samples
Vt share            SLVT 3.21%
utilization         50.80% at the floorplan
clock               core skew 46.2 ps, insertion 310.3 ps; channel
                    16.8 ps and 232.4 ps
idle power          1.337 of 10.291 mW, 12.99%
RC table            fails: 11.44% at global route, 11.47% on routed
                    lengths, against 8% (pending)
margin table        passes: +16.4 ps and +21.5 ps, against 30 ps
shadow test         170 of 170
gate enable test    181 of 181
spare report        9 of 9; 17 used, 634 free, 0 half connected
==================  ==================================================

The RC table check fails, so ``make signoff`` ended with "missed: own
checks", as in release 1.3, and the block is not signed off as a whole.

``.ci/run`` from a fresh clone of the same commit with an empty home
folder passed in 16 minutes 58 seconds, beside the release run.

3 Not run
=========

``make signoff-base``, release 1.3's own sign-off at this commit, was not
run; release 1.3's sign-off is that of its own release run s11.
