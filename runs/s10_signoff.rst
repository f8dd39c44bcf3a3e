.. ==========================================================================
.. s10_signoff.rst : record run of release 1.3, with builds v2 and v3
.. ==========================================================================

============================================================
Run s10: the record run of release 1.3, and builds v2 and v3
============================================================

1 Runs
======

Run s10 is ``make signoff SIGNOFF_FLAGS=--record`` on commit b04df63,
on eight threads. Its layout was built just before with ``make final``
on the same commit, and ``make signoff`` then built the hand-off views,
ran the sign-off command and the own checks. The sign-off run took
32.8 minutes. Builds v2 and v3 are the same netlist and flow placed with
placer seeds 2 and 3 (``PLACEMENT_SEED``), on four threads. They serve
the margin table's fit and the spread of the power figure.

2 Result
========

The sign-off run ended with::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smolyan_mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    missed: own checks

The figures below are the sign-off command's, against those of release
1.2's record run s8.

===============================  ======================  ======================
Figure                           s8 (release 1.2)        s10 (release 1.3)
===============================  ======================  ======================
setup slack, SS                  +88.2 ps                +63.4 ps
hold slack, FF                   +6.1 ps                 +2.6 ps
``power_mw``                     37.649                  37.546
``cell_power_mw``, goal 7.951    7.847                   7.748
clock skew                       --                      41.9 ps
clock slew at registers, TT      --                      42.8 ps, limit 60 ps
IR drop                          0.41%                   0.41%
synthesized cells                80,575                  79,024
placed cells                     --                      93,829 (806 spare)
wire length                      804,393 um              794,121 um
mutants, all and control         28 of 30, 19 of 20      28 of 30, 20 of 20
===============================  ======================  ======================

The worst setup path runs from ``u_window_engine.expire_valid[18]`` to
``u_dispatcher.channel[4].head_size_held[1]``, the same kind of path as
in s8. The worst hold path is from the input ``cmd_data[93]`` into
``u_cmd_ingress.head_data[93]`` at the fast corner. The structure,
equivalence and RTL checks passed with nothing listed for the spare
cells. The mutant check scores mutant 94 equivalent, which survived in
s8, so mutant 112 takes its place in the control draw, which reads 20
of 20, and the pending row of mutant 94 was removed. Mutants 19 and 27
still survive the locked testbench.

The draw and the proof model of mutant 94 are the same in s8 and s10.
A surviving mutant is cleared by a proof that the command holds to 39 s
of processor time. In s10 it ended "Property proved" after 30.8 s; in
s8, with the timing checks running beside it, it reached the limit and
the mutant was scored a survivor. A run of the mutant check alone on
the release 1.3 RTL took 35.3 s over the proof and scored it equivalent
again. The verdict on mutant 94 therefore follows the load of the
machine, and a later run can score it a survivor again.

The synthesized cell count fell from 80,575 in s8 to 79,024 in s10 with
the RTL and synthesis script of release 1.2. The count is that of the
project's own netlist (``files.synth``), less the ten macros, and the
netlist itself changed: synthesis reads the functional constraints,
and commit be3a1ec added to them the clock gates' lead before the tree
(a latency of -90, -65 or -40 ps on each gate's clock pin by level,
-65 ps on the channel clock). Swapping only that file between the
commits of releases 1.2 and 1.3 switches synthesis between the two
netlists, byte for byte in both directions (80,585 and 79,034 cells
with the macros). The figures of the README and the specification
that rest on the count use 79,024. The lead also reaches the registers
behind each gate while the clocks are ideal, so that before the tree
paths between gated and ungated registers are timed 40 to 90 ps off.
Its effect on the layout was not measured.

3 Own checks
============

Every own check but the RC table passed, so ``make signoff`` ended with
"missed: own checks".

=====================  =====================================================
Check                  Result
=====================  =====================================================
scan shift             16 chains, 23,527 flops, 62 spare flops outside
four-state reset       no unknown control output
threshold flavours     SLVT 3.21% of 92,559 function instances
utilization            50.80% at the floorplan
clock                  core 46.2 ps skew, 310.3 ps insertion; channel
                       16.8 ps, 232.3 ps
idle power             1.330 mW of 10.285 mW, 12.94%
RC table               missed, 11.43% at global route and 11.47% on the
                       routed lengths against 8%
margin table           predictions +10.5 ps and +15.6 ps off, limit 30 ps
shadow test            169 of 169
gate enable test       181 of 181
spare report           9 of 9, 31 clusters, worst register 33.9 um
=====================  =====================================================

4 Margin table
==============

The table was fitted on v2 and v3 and judged on this build, with which
they share no layout. The judged check printed::

    PASS fit_layouts: no fit run shares the final DEF or a stage database with run smolyan_mps
    PASS prediction_detailed_placement: 58.3 ps from 12.5 ps and the margin -45.8 ps, routed 47.8 ps, off by +10.5 ps, limit 30 ps
    PASS prediction_clock_tree: 63.4 ps from 43.9 ps and the margin -19.5 ps, routed 47.8 ps, off by +15.6 ps, limit 30 ps
    INFO extra prediction_clock_tree: 104.0 ps, off by +56.2 ps, over the limit of 30 ps

The last line is release 1.2's table, fitted on run m20, judged on the
same build for information. Setup slack by stage, as the check times
it:

=====  ================  ==================  ==========  ============  ======
Run    Global placement  Detailed placement  Clock tree  Global route  Routed
=====  ================  ==================  ==========  ============  ======
s10    -138.1            +12.5               +43.9       +27.3         +47.8
v2     -109.2            +12.9               +33.0       +30.6         +50.0
v3     -274.0            -8.8                +23.7       +28.5         +45.8
=====  ================  ==================  ==========  ============  ======

5 Power spread
==============

The sign-off power check alone was run on v2 and v3. The three builds of
one netlist read as below, in mW at the typical corner.

=====  ==========  ================  ================  ==================
Build  power_mw    macro_power_mw    cell_power_mw     clock_power_mw
=====  ==========  ================  ================  ==================
s10    37.546      29.797            7.748             2.382
v2     37.639      29.797            7.842             2.406
v3     37.549      29.800            7.748             2.294
=====  ==========  ================  ================  ==================

The spread of ``cell_power_mw`` is 0.094 mW, and the goal's margin is
0.203 mW on s10 and 0.109 mW on v2, the highest of the three.

6 Not run
=========

A metal-only change that uses the spares was not run. The RC table was
not fitted again.
