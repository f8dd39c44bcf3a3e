.. ==========================================================================
.. s12_signoff.rst : record run of release 1.4
.. ==========================================================================

======================================
Run s12: the record run of release 1.4
======================================

1 Run
=====

Run s12 is ``make eco-signoff SIGNOFF_FLAGS=--record`` on commit
6c147c6, followed by ``make eco-own-checks``, on eight threads. The base
is release 1.3's database of run s11's layout (final DEF
``f6c0c610...``, rebuilt in this build folder by the unchanged flow),
and the change is the mapping of run m22c (``runs/m22_metal_change.rst``).
A first start of the run was stopped after its lock check, because
the change's patched copy was older than the testbench patch: make did
not yet rebuild the copy before the sign-off, which commit 6c147c6
corrected.

2 Sign-off
==========

The sign-off run of ``signoff/smolyan_mps-eco2.toml`` ended with::

    PASS  frozen       5 of 5 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  rtl          7 of 7 items passed, 993 s
    PASS  mutants      2 of 2 items passed, 928 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smolyan_mps-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table gives the main figures beside those of release 1.3's record
run s10.

===============================  ==============  ==============
Figure                           s10 (1.3)       s12 (1.4)
===============================  ==============  ==============
setup slack, SS                  +63.4 ps        +60.0 ps
hold slack, FF                   +2.6 ps         +1.5 ps
power_mw, TT                     37.546          37.551
cell_power_mw (goal 7.951)       7.748           7.754
IR drop                          0.41%           0.41%
cells added, removed             --              0, 0
cells resized, moved             --              0, 0
nets routed again                --              48
router and DRC violations        0, 0            0, 0
coverage, lines and branches     99.9%, 98.3%    99.9%, 98.3%
mutants, all and control         28/30, 20/20    28/30, 20/20
registers                        23,535          23,536
synthesized cells                79,024          78,856
===============================  ==============  ==============

The synthesized cells of s12 are those of the patched RTL's netlist,
the reference of the equivalence proof; the layout keeps release 1.3's
cells. The worst setup path of the block is the register path of s10,
3.4 ps slower, and the worst hold path is the input ``cmd_data[93]``
into ``u_cmd_ingress.head_data[93]`` at FF, as in s10, 1.1 ps lower. The
change touched no net of that path. Through the new logic, a timing
session of the layout tool on the sign-off command's extraction gave
+62.4 ps of setup at SS (``cmd_data[125]`` into
``u_cmd_ingress.ready_held``) and +32.4 ps of hold at FF (into the
spare flop's data pin). The mutant survivors are 19 and 27 of the
pending list, and no drawn mutant touched the changed lines.

3 Own checks
============

The own checks ran on the changed layout with the patched RTL, bench
and tests.

==================  ==================================================
Check               Result
==================  ==================================================
scan shift          16 of 16 chains, 23,528 flops; the used spare flop
                    in chain 5 (1,490 flops); 61 spare flops outside
four-state reset    7 passed, no unknown in 1,541 samples
Vt share            SLVT 3.21%
utilization         50.80% at the floorplan (release 1.3's), 54.42%
                    of the changed layout
clock               core skew 46.2 ps, insertion 310.3 ps; channel
                    16.8 ps and 232.4 ps
idle power          1.337 of 10.291 mW, 12.99%; 283 flops clocked at
                    idle
RC table            fails: 11.44% at global route, 11.47% on routed
                    lengths, against 8% (pending)
margin table        passes: +16.4 ps from detailed placement, +21.5 ps
                    from the clock tree, against 30 ps
shadow test         170 of 170, the window engine's release 1.1 copy
                    with the change's chain term
gate enable test    181 of 181
spare report        9 of 9; 17 used in clusters 14 and 19, 634 free,
                    0 half connected
==================  ==================================================

The margin check judges the changed layout with release 1.3's stage
databases from global placement to global routing, which the change
leaves as they are, and the changed layout's own extraction as the
routed stage. Its routed WNS, 41.9 ps on the flow's timing, is 5.9 ps
under release 1.3's 47.8 ps, since the new logic's path is now the
slowest on that timing, so both predictions are 5.9 ps further off than
in s10.

The spare report was seen to fail once on a scratch copy of the changed
database in which input A of ``spare_14_nor2_0`` was put back on a tie
net: ``spare_state`` failed with 2 half connected spares
(``spare_14_nor2_0``, and ``spare_14_or3_0``, whose output then drove no
load).

4 Not checked
=============

The layout flow's own hold check of the shift mode is not part of the
change's stage; the sign-off command timed both modes. The hand-off
views were written but not read back by a chip-level run.
