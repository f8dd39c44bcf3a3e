.. ==========================================================================
.. r17_signoff.rst : record runs of release 1.7
.. ==========================================================================

===================================
Runs r17 and r17b: record of 1.7
===================================

1 Runs
======

Run r17 is ``make signoff RUN=r17 SIGNOFF_FLAGS=--record`` on commit
b1bc367 (release 1.7's RTL and flow, the margin table fitted on builds
c2s2 and c2s3), on eight threads, from an empty run folder. Its final
DEF is byte for byte that of build c2 (run a2). The sign-off run took
about 33 minutes and the own checks about 35, most of them in the two
clear sweep proofs, which run to their limit.

Run r17b is the whole sign-off again on r17's build, ``signoff run
signoff/smolyan_mps-900.toml -D run=r17 --record``, after the allowed
constant outputs below were listed (commit 0b509f7). It did not
rebuild anything, and the own checks of r17 stand for it.

2 Sign-off result
=================

Run r17 ended with::

    FAIL  structure    5 of 6 items passed, 70 s
            fail constant_output: 60 constant outputs not listed under [[allow]] what = "constant_output": ch0_sub_data[120], ch0_sub_data[121], ch0_sub_data[122], ch0_sub_data[126], ch0_sub_data[127] and 55 more
    SIGNOFF FAIL smolyan_mps-900 (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record

The channel queue's output register no longer holds the sub-op bits
that the interface fixes (the kind, bits [80:77], and the channel field,
which is the channel's number or 0 in a cancelled sub-op). The port
bits are therefore constants, 6 on every channel and the zero bits of
each channel's number, 60 in all. The measure was judged at the
floorplan (run a2, P7) but not through the structure check before the
record run. The configuration now lists these bits with their reason,
and ``--only structure`` on r17's build passed 7 of 7 (run
r17_structure) before r17b was started.

Run r17b ended with::

    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smolyan_mps-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed in both modes at every corner, the lock and the
structure check included, and every goal passed, the power goal among
them (8.335 mW against 8.945 mW). Its figures equal r17's, on the same
build, and ``runs/signoff.csv`` holds r17b's record.

The figures below are the sign-off command's, against release 1.6's
record run s17.

===============================  ======================  ======================
Figure                           s17 (release 1.6)       r17 (release 1.7)
===============================  ======================  ======================
setup slack, SS                  +54.8 ps                +72.5 ps
hold slack, FF                   +2.7 ps                 +4.9 ps
``power_mw``                     42.122                  41.732
``cell_power_mw``, goal          8.727 (8.945)           8.335 (8.945)
IR drop, worst rail              0.64%                   0.53%
clock skew, core_clk             --                      36.1 ps
port skew                        10.8 ps of 55.6         20.3 ps of 55.6
synthesized cells                85,984                  76,410
registers                        25,776                  25,158
coverage, lines and branches     99.9%, 98.3%            99.9%, 98.7%
mutants, all and control         27 of 30, 19 of 20      26 of 30, 17 of 20
bench throughput, fill latency   1,000, 6 cycles         1,000, 6 cycles
===============================  ======================  ======================

The worst setup path runs from the read pointer synchronizer of channel
3's queue into the dispatcher's read generation register. The worst
hold path is ``ch7_done_data[14]`` into
``g_channel[7].u_done_fifo.store_entry[0].word[14]`` at FF, +4.9 ps, a
channel input taken straight into a done FIFO word, as in release 1.6.

The mutant survivors are 2, 9, 19, 21, 96, 110 and 111, each in
``signoff/pending`` with its reason and the own check that catches it
with the mutation applied to a copy of the RTL: ``make gate-enable``
(2, 19, 96, 111), ``make credit-limits`` (9), ``make second-discard``
(21) and ``make cancel-gap`` (110). Release 1.6's survivors 26 and 94
are no longer drawn as survivors.

3 Own checks
============

Seventeen of the nineteen own checks pass, and the RC table and the
clear sweep proof miss, as the table below gives.

==================  ==============================================  =======
Check               Figure                                          Verdict
==================  ==============================================  =======
scan                16 chains traced and shifted                    pass
Vt share            SLVT 5.02% of 91,329 instances                  pass
utilization         51.87% at the floorplan, window 50% to 54%      pass
clock               skew 37.7 and 30.0 ps, insertion 301.9 and      pass
                    242.9 ps (core_clk, chan_clk)
reset               0 unknown samples of 18 control outputs         pass
idle power          1.625 of 11.128 mW, 14.60%                      pass
RC table            11.08% at global route, 11.18% routed           miss
margin table        -2.2 ps from placement, -20.3 ps after the      pass
                    tree
shadow test         171 of 171                                      pass
gate enable test    259 of 259                                      pass
spare report        9 of 9                                          pass
throughput sweep    302 of 302 runs at 1,000                        pass
cancel-gap          1 of 1                                          pass
completion-issue    9 of 9                                          pass
second-discard      5 of 5                                          pass
reset-record        24 of 24                                        pass
table-sweep         mutant 2 equivalent (672 s), mutant 26          miss
                    undecided at 783 s
closed-window       proved by induction, 4 min 47 s                 pass
credit-limits       10 of 10, every channel at every legal limit    pass
==================  ==============================================  =======

The idle ratio rose from 12.87% to 14.60%: the own check's full load
fell from 11.657 to 11.128 mW while its idle figure rose from 1.501 to
1.625 mW. The cause of the idle rise was not looked into in this
release, and the ratio stays under the limit of 15%.
