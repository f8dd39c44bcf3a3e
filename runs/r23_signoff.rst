.. ==========================================================================
.. r23_signoff.rst : stage 1 never waits, record runs of 1.10
.. ==========================================================================

=======================================================
Build i16, runs r22 and r23, record run r23 (1.10)
=======================================================

1 Runs
======

Release 1.10 takes status queries at one per core cycle where they meet
the start of the batches that they name (*Smolyan-MPS interface
specification*, section 6.5). In release 1.9 stage 1 of a completion
unit held its word for a cycle whenever the registered map write named
the batch identifier that it held. A lookup of a batch whose map was
written in that cycle therefore cost the unit an issue cycle. With 32
batches starting one per cycle and queries naming each identifier as it
starts, the unit issued a lookup every second cycle, its lookup queue of
four filled, and the egress stopped taking queries: 80 queries took 94
cycles. The wait was not needed for the answer, which interface 6.6
leaves free, nor for completions, which never meet the map write of
their own pair. Commit e803b88 removes it: stage 2 takes the lane of a
map write met in stage 1 from the registered write data.

Build i16 is ``make build/i16/final.def RUN=i16 NUM_CORES=8`` on commit
e803b88, made to judge the change. Run r22 is ``make signoff RUN=r22
SIGNOFF_FLAGS=--record`` from a clean clone of commit d16dade on an
empty build folder, under ``env -i`` with an empty home folder and only
PATH, PDK_ROOT, PYTHON_EXE and FLOW_HOME set. Run r23, the record run,
is the same command with ``RUN=r23`` from a clean clone of commit
52610f3, which adds ``make query-waits`` to the own checks and mends
the scan shift check (section 4). The commits
between e803b88 and 52610f3 change ``rtl/`` only in the register file
model, which synthesis does not read, and in a comment, and the final
DEF of i16, r22 and r23 is the same byte for byte. Run r23 took 111
minutes 27 seconds, 48 minutes of them in the sign-off command.

2 Build i16
===========

The change adds a 7-bit compare with the pair bit, a flag and a 16-bit
lane register with its clock gate to each completion unit, and removes
the stall term from the issue logic. The table gives the figures
against release 1.9.

========================  ===============  ===============
Figure                    r20 (1.9)        i16, r22, r23
========================  ===============  ===============
cells, synthesis          80,868           80,790
registers, synthesis      25,912           25,946
area with macros, um2     17,354           17,382
starting utilization      53.83%           53.91%
setup, flow after ECO     +27.4 ps         +23.4 ps
hold, flow after ECO      +5.9 ps          +5.9 ps
========================  ===============  ===============

The sign-off slack and electrical checks passed on i16 (``signoff run
... --only slack,electrical``: setup +38.3 ps, hold +5.1 ps), and the
margin check passed on it (``make check-margins RUN=i16``).

3 Sign-off result
=================

Run r23 ended with the lines below, and r22 alike (its mutants in
2,393 s)::

    PASS  mutants      2 of 2 items passed, 2391 s
    SIGNOFF PASS smolyan_mps-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In r23 the last check ended at 2,866 s. Every check and goal passed in both modes at every corner,
with the lock. The locked testbench (16 of 16 runs) catches 26 of the
30 mutants of the draw of all (86.7% against 85%) and 18 of 20 of the
control draw (90%). The survivors are those of release 1.9 (18, 21,
26, 27, 97 and 111), at new line numbers; each stands in
``signoff/pending`` with the own check that catches it with the
mutation applied to a copy of release 1.10's RTL. The rtl check notes
that 42 of 80,283 compare points, data pins of the status banks, rest
on random simulation rather than on a proof.

===============================  ======================  ======================
Figure                           r20 (release 1.9)       r23 (release 1.10)
===============================  ======================  ======================
setup slack, SS                  +39.5 ps                +38.3 ps
hold slack, FF                   +5.5 ps                 +5.1 ps
standard-cell power, TT          8.791 mW                8.714 mW
static IR drop                   0.46%                   0.64%
lines, branches covered          99.9%, 98.8%            99.7%, 98.8%
mutants, all and control         26 of 30, 18 of 20      26 of 30, 18 of 20
synthesized cells                80,858                  80,780
===============================  ======================  ======================

The synthesis tool counts 80,790 cells, the sign-off command 80,780.
The worst setup path runs from the window engine into the dispatcher,
``u_window_engine.expire_valid[28]`` to
``u_dispatcher.channel[7].head_size_held[1]``. The worst hold path is
the input port ``cmd_data[34]`` to ``u_cmd_ingress.head_data[34]`` at
FF, in both modes. The lines that coverage leaves are the stage 2 lane
load of ``rtl/cpl_unit.v`` (lines 550 and 551), since the locked
testbench never has a map write meet stage 1 on the lane that it reads,
and a line of ``config_regs``.

4 Own checks
============

The own checks ran on r23's layout after the sign-off command, with
the tests of commit 52610f3. ``make signoff`` ended with ``missed: own
checks``: the RC table and the clear sweep proof miss, as in releases
1.8 and 1.9.

=====================  ===============================================
Check                  Result in r23
=====================  ===============================================
check-scan             16 of 16 chains shift
check-vt               SLVT 3.62% of instances
check-util             53.91% at the floorplan, window 50 to 54%
check-clock            skew 46.5 and 23.9 ps, insertion 313.1 and
                       239.5 ps (core_clk and chan_clk)
check-reset-x          7 of 7
check-idle-power       14.31% (1.659 of 11.593 mW), limit 15%
check-rc               miss: 10.95% at global route, 11.14% on the
                       routed lengths, limit 8% (kit table 13.99%)
check-margins          5 of 5 with release 1.9's table: -0.2 ps from
                       detailed placement, +14.0 ps from the tree
gate-shadow            171 of 171
gate-enable            309 of 309
spare-report           9 of 9
throughput-sweep       302 of 302
cancel-gap             8 of 8
completion-issue       11 of 11
second-discard         5 of 5
reset-record           24 of 24
table-sweep            miss: mutant 26 undecided at 786 s, mutant 2
                       at 788 s
closed-window          3 of 3
credit-limits          10 of 10
query-rate             9 of 9
query-mixed            133 of 133
query-start            984 of 984, no cycle lost, at most 7 tracker
                       entries
error-word-rate        6 of 6
core-reset-edge        130 of 130
reset-hold             78 of 78
error-backlog          37 of 37
abort-scan             36 of 36
read-forward           16 of 16
query-waits            3 of 3: bounded proof of the first 16 cycles in
                       27 min 32 s, cover of 9 entries in 13 s
=====================  ===============================================

In r22 the scan shift check stopped chain 0 after 1,332 flops. Hold
repair had put a buffer between the chain's last flop and the output
``scan_out[0]``, so that bit of the bus was driven by a cell with no
``assign`` statement, and the check found no end to the chain. Commit
52610f3 lets the check find each bit of a bus output. It then traces
and shifts all 16 chains of r22's netlist without error, and a copy of
the netlist with one scan input tied low still fails (chain 11 stops
after 1,057 flops). ``make query-waits``, which r22 did not run, passed
on its own from a clean clone of commit 6a2c60f (3 of 3, 30 minutes).
Apart from these and the proof times of ``make table-sweep`` (both
mutants undecided, at 789 s and 787 s), the own checks of r22 gave the
results of r23's.

5 Not run
=========

Power on other placement seeds, a fit of the RC table, a refit of the
margin table on release 1.10's netlist and a design review of the
change were not made. The induction of ``make query-waits`` over every
cycle has not closed (verification plan, section 23).
