.. ==========================================================================
.. s15_signoff.rst : record run of release 1.5, the 900 MHz grade
.. ==========================================================================

===========================================
Run s15: record run of the 900 MHz grade
===========================================

1 Run
=====

Run s15 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 722f231,
on eight threads, with the layout that ``make handoff`` had just built
on the same flow inputs (run g5 in the run table). The margin table of
commit da3bd21, fitted on builds v2 and v3 of the same netlist placed
with seeds 2 and 3 on three threads, was in place before the own checks
ran. The sign-off run took 34.9 minutes and the own checks 15 minutes.

2 Sign-off result
=================

The sign-off run ended with::

    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_power_mw: 9.1371 (at most 8.945) [open: ...]
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN smolyan_mps-900 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed in both modes at every corner, the lock included.
The figures below are the sign-off command's, against those of release
1.4's record run s12 at 800 MHz.

===============================  ======================  ======================
Figure                           s12 (1.4, 800 MHz)      s15 (1.5, 900 MHz)
===============================  ======================  ======================
setup slack, SS                  +60.0 ps                +42.9 ps
hold slack, FF                   +1.5 ps                 +6.7 ps
``power_mw``                     37.551                  42.514
``cell_power_mw``, goal          7.754 (7.951)           9.137 (8.945)
clock power                      --                      2.679 mW
IR drop, worst rail              0.41%                   0.50%
clock slew at TT, limit 60 ps    --                      41.8 ps
port skew, core_clk              12.8 ps of 62.5         13.2 ps of 55.6
synthesized cells                78,856                  86,933
registers                        23,536                  25,672
coverage, lines and branches     99.9%, 98.3%            99.9%, 98.3%
mutants, all and control         28 of 30, 20 of 20      27 of 30, 19 of 20
bench throughput, fill latency   1,000, 6 cycles         1,000, 6 cycles
===============================  ======================  ======================

The worst setup path runs from ``u_parent_counter.counter_bank[1].p3_row[4]``
into the enable of that bank's output gate. The worst hold path is
``ch4_done_data[9]`` into ``g_channel[4].u_done_fifo.store_entry[1].word[9]``
at FF, +6.7 ps. A done FIFO word takes the channel's input straight from
the pin, its gated clock arrives after the mean clock arrival that the
input delay is counted from, and the minimum input delay is 0, so every
such input path needs hold buffers. The ECO stage repairs hold to 5 ps
with the flow's extraction, which the sign-off's extraction reads as
6.7 ps. Release 1.4's worst hold, ``cmd_data[93]`` at +1.5 ps, has the
same cause on the command port.

Mutants 21 and 112 survive for the first time. Mutants 19 and 27 survive
as before. Mutants 102 and 103 were proved equivalent in this draw.

3 Own checks
============

The own checks on the same layout gave the results below.

==================  =======  =================================================================
Check               Verdict  Figures
==================  =======  =================================================================
check-scan          pass     16 chains, 25,664 flops, 68 spare flops outside them
check-vt            pass     SLVT 3.46% of 103,686 logic instances
check-util          fail     54.38% at the floorplan against 50% to 54%; 56.29% placed
check-clock         pass     core skew 41.7 ps, insertion 313.9 ps; channel 30.6 ps, 244.0 ps
check-reset-x       pass     no unknown sample of 18 control outputs
check-idle-power    pass     1.701 mW idle against 12.147 mW full load, 14.00%
check-rc            fail     11.53% at global route, 11.77% on routed lengths, limit 8%
check-margins       fail     detailed placement +53.6 ps off, clock tree +7.0 ps off
gate-shadow         pass     170 of 170
gate-enable         pass     181 of 181
spare-report        pass     34 clusters, 714 free spares, worst distance 33.9 um
throughput-sweep    pass     44 of 44 periods at 1,000 on both streams
==================  =======  =================================================================

The margin table predicted the release build's routed WNS of +29.8 ps
from each stage as follows.

====================  ========  ==========  ==========  ========
Stage                 WNS       Margin      Predicted   Off
====================  ========  ==========  ==========  ========
detailed placement    -4.9 ps   -88.3 ps    +83.4 ps    +53.6 ps
clock tree            +36.2 ps  -0.6 ps     +36.8 ps    +7.0 ps
global route          +15.5 ps  -12.2 ps    +27.7 ps    -2.1 ps
====================  ========  ==========  ==========  ========

At detailed placement the clocks are ideal, and the worst endpoint
changes from build to build: ``u_dispatcher.read_generation[2]`` at
-4.9 ps in s15, ``u_dispatcher.issue_id[1]`` at -59.2 ps in v2 and the
south completion unit's unit gate enable at -55.6 ps in v3. The two fit
builds agreed within 1.5 ps by chance, and the release build lies 54 ps
from them, so the placement figure is missed. The post-CTS figure is
met.

4 Not checked
=============

No other build was timed for the margin table, and the power figure has
no spread from other seeds. Mutants 21 and 112 have no catching own
test in this run.
