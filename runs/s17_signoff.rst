.. ==========================================================================
.. s17_signoff.rst : record run of release 1.6
.. ==========================================================================

======================================
Run s17: record run of release 1.6
======================================

1 Run
=====

Run s17 is ``make signoff RUN=b3 SIGNOFF_FLAGS=--record`` on commit
a9726b2's flow and RTL (release 1.6's RTL from commit 3b0cfef), on eight
threads, with the layout of build b3 that ``make final`` had just built
from the same inputs. The margin table fitted on b3s2 and b3s3, the same
netlist placed with seeds 2 and 3 on eight threads, was in place before
the own checks ran. The sign-off run took about 62 minutes, most of it in
the timing audit of the shift mode, and the own checks about 12 minutes.

2 Sign-off result
=================

The sign-off run ended with::

    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/cell_power_mw: nothing fails under the pending row
            smolyan_mps-900:goals:cell_power_mw: remove the row
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL smolyan_mps-900 (not signed off): 27 passed; failed: goals

Every check passed in both modes at every corner, the lock included, and
every goal passed, the power goal among them (8.727 mW against
8.945 mW). The one failure is the pending row of the power goal, which
release 1.5 listed and which no longer covers a miss, so the row was
removed for the release commit. The figures below are the sign-off
command's, against release 1.5's record run s15.

===============================  ======================  ======================
Figure                           s15 (release 1.5)       s17 (release 1.6)
===============================  ======================  ======================
setup slack, SS                  +42.9 ps                +54.8 ps
hold slack, FF                   +6.7 ps                 +2.7 ps
``power_mw``                     42.514                  42.122
``cell_power_mw``, goal          9.137 (8.945)           8.727 (8.945)
IR drop, worst rail              0.50%                   0.64% (VDD)
clock slew at TT, limit 60 ps    41.8 ps                 41.8 ps
port skew, core_clk, SS          13.2 ps of 55.6         10.8 ps of 55.6
synthesized cells                86,933                  85,984
registers                        25,672                  25,776
coverage, lines and branches     99.9%, 98.3%            99.9%, 98.3%
mutants, all and control         27 of 30, 19 of 20      27 of 30, 19 of 20
bench throughput, fill latency   1,000, 6 cycles         1,000, 6 cycles
===============================  ======================  ======================

The worst hold path is ``ch3_done_data[19]`` into
``g_channel[3].u_done_fifo.store_entry[1].word[19]`` at FF, +2.7 ps: a
channel input taken straight into a done FIFO word whose gated clock
arrives after the mean arrival that the input delay counts from, with a
minimum input delay of 0, as in release 1.5. The ECO stage repairs hold
to a margin of 5 ps with the flow's extraction, and the sign-off
extraction takes 2.3 ps off it. The equivalence check notes that 8 of
79,773 compare points (``u_dispatcher.issue_latency``) rest on 20,000
random cycles.

The mutant survivors are 19, 21, 26 (release 1.5's 27) and 94, each in
``signoff/pending`` with its reason. ``make second-discard`` catches 21.
No own test catches 26 or 94.

3 Own checks
============

Eleven of the thirteen own checks that judge pass, and the starting
utilization and the RC table miss, as the table below gives.

==================  ==============================================  =======
Check               Figure                                          Verdict
==================  ==============================================  =======
scan                16 chains traced and shifted                    pass
Vt share            SLVT 3.77% of 101,938 instances                 pass
utilization         54.30% at the floorplan, window 50% to 54%      miss
clock               core_clk 38.0/303.8 ps, chan_clk 31.7/244.1 ps  pass
reset               no unknown control output                       pass
idle power          1.501 of 11.657 mW, 12.87%                      pass
RC table            11.46% at global route, 11.41% routed           miss
margin table        -1.3 ps from placement, -22.6 ps from the tree  pass
shadow test         171 of 171                                      pass
gate enable         182 of 182                                      pass
spare report        9 of 9                                          pass
throughput sweep    302 of 302 at 1,000                             pass
unit benches        cancel-gap 1, completion-issue 9, second        pass
                    discard 5
==================  ==============================================  =======

The margin table predicts the routed WNS of +49.3 ps as +48.0 ps from
detailed placement (after setup repair, +68.7 ps) and +26.7 ps from the
clock tree (+24.7 ps). The clock tree stage's figure is within the limit
but 22.6 ps under the routed WNS, against 0.6 and 3.4 ps on the fit
builds, because b3's clock tree database read 24.7 ps where the routed
design gained on the ECO stage's repair. Setup at global route is +34.2
ps.

The utilization misses by 0.30 points. Queues six deep and the
completion units' buffers add about 1,250 um2 to release 1.0's
outline. The area measures of release 1.6 took 350 um2 off, and the
power measure on the queue entries' data pins puts about 140 um2 back.
The RC table was not fitted again; its floor on this layout is 11.21%.

4 Not run
=========

The power goal's aim of 8.85 mW was judged on two seeds in runs w2 and
w2s2 (8.868 and 8.853 mW, with a window engine measure that release 1.6
does not hold), not on seeds of the release netlist. The sign-off power
check was not run on b3s2 or b3s3.
