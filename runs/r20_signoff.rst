.. ==========================================================================
.. r20_signoff.rst : status reads ahead of completions, record run of 1.9
.. ==========================================================================

====================================================
Builds i14, i15, v9s2 and v9s3, record run r20 (1.9)
====================================================

1 Runs
======

Release 1.9 takes status queries at one per core cycle among page
operations (*Smolyan-MPS interface specification*, section 6.5).
Builds i14 and i15 are layouts made to judge the RTL changes (``make
build/RUN/final.def``, eight threads): i14 on commit afab13c (read
queues, reads first at the banks, forwarding from the status queues,
twelve-entry tracker) and i15 on commit 472e8f7 (with the four-entry
lookup queue), release 1.9's RTL and flow. Run r20 is ``make signoff
RUN=r20 SIGNOFF_FLAGS=--record`` from a clean clone of commit 4a5fafd
on an empty build folder, under ``env -i`` with an empty home folder
and only PATH, PDK_ROOT, PYTHON_EXE and FLOW_HOME set, on eight
threads. Six minutes into the run,
while the sign-off command was at its first checks, the clone was
fast-forwarded to commit 1a1367c, which changes only tests
(``tests/abort_scan``, the new ``tests/read_forward``), the Makefile's
list of own checks, the verification plan and the pending list's rows of
survivors, so that the own checks that ``make signoff`` runs after the
sign-off command are those of 1a1367c. ``rtl/``, ``tb/``, ``flow/``,
``design.json`` and the sign-off configuration are the same at both
commits. r20's final DEF is byte for byte i15's. The run took 68
minutes 42 seconds, 35 minutes of them in the sign-off command.

Builds v9s2 and v9s3 are release 1.9's netlist placed with seeds 2 and
3 on eight threads, made after r20 to fit the margin table (section 4).

2 Builds i14 and i15
====================

The change adds two read queues of six entries to each completion unit,
the read channel between the units, forwarding logic from each status
queue and four tracker entries, and i15 the lookup queue. The table
gives the figures against release 1.8. The worst setup path of r20 at
sign-off is the dispatcher's next-identifier logic, not the new read
path (section 3).

========================  ===============  ===============  ===============
Figure                    release 1.8      i14              i15, r20
========================  ===============  ===============  ===============
cells, synthesis          78,546           80,398           80,868
registers, synthesis      25,432           25,858           25,912
area with macros, um2     16,984           17,322           17,354
starting utilization      52.70%           53.72%           53.83%
setup, flow after ECO     +39.3 ps         +30.0 ps         +27.4 ps
hold, flow after ECO      +5.5 ps          +5.7 ps          +5.9 ps
========================  ===============  ===============  ===============

The sign-off slack and electrical checks passed on both builds (``signoff
run ... --only slack,electrical``). The sign-off command counts 80,858
synthesized cells for r20; the synthesis tool's own count is 80,868.

3 Sign-off result
=================

Run r20 ended with::

    PASS  mutants      2 of 2 items passed, 1228 s
    SIGNOFF PASS smolyan_mps-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check and goal passed in both modes at every corner, with the
lock. The locked testbench of this release (16 of 16 runs) catches 26
of the 30 mutants of the draw of all (86.7% against 85%) and 18 of 20
of the control draw (90%). Survivors 18, 21, 26 and 27 (all) and 97
and 111 (control) stand in ``signoff/pending`` with the own check that
catches each with the mutation applied to a copy of the RTL; 26 is new
in the forwarding logic and is caught by the new ``make read-forward``.
The rtl check notes that 34 of 80,181 compare points, data pins of the
status banks, rest on 64 random runs of 20,000 cycles rather than on a
proof.

===============================  ======================  ======================
Figure                           r19 (release 1.8)       r20 (release 1.9)
===============================  ======================  ======================
setup slack, SS                  +50.3 ps                +39.5 ps
hold slack, FF                   +5.6 ps                 +5.5 ps
standard-cell power, TT          8.590 mW                8.791 mW
static IR drop                   0.54%                   0.46%
lines, branches covered          99.4%, 98.3%            99.9%, 98.8%
mutants, all and control         23 of 30, 18 of 20      26 of 30, 18 of 20
synthesized cells                78,536                  80,858
===============================  ======================  ======================

The worst setup path runs in the dispatcher,
``u_dispatcher.half[1].next_id[3]`` to ``next_id[0]``. The worst hold
path is a scan shift path between two channel queue entries at FF,
``g_channel[2].u_chan_queue.store[4].word[47]`` to
``g_channel[6].u_chan_queue.store[1].word[106]/SI``; the worst hold
from a port to a register is no longer the worst.

4 Own checks
============

The own checks ran on r20's layout after the sign-off command, with
the tests of commit 1a1367c.

=====================  ===============================================
Check                  Result in r20
=====================  ===============================================
check-scan             16 of 16 chains shift
check-vt               SLVT 4.91% of instances
check-util             53.83% at the floorplan, window 50 to 54%;
                       55.72% after placement
check-clock            skew 37.6 and 21.3 ps, insertion 305.5 and
                       242.8 ps (core_clk and chan_clk)
check-reset-x          7 of 7
check-idle-power       14.63% (1.712 of 11.705 mW), limit 15%
check-rc               miss: 11.06% at global route, 11.27% on the
                       routed lengths, limit 8%; best of three fits
                       10.19%, which needs a capacitance per via cut
check-margins          miss with release 1.7's table: +30.6 ps from
                       detailed placement, +11.0 ps from the tree;
                       pass with the table refitted on v9s2 and v9s3:
                       +21.9 ps and +10.9 ps
gate-shadow            171 of 171
gate-enable            309 of 309
spare-report           9 of 9
throughput-sweep       302 of 302
cancel-gap             8 of 8
completion-issue       9 of 9
second-discard         5 of 5
reset-record           24 of 24
table-sweep            miss: mutant 26 equivalent in 751 s, mutant 2
                       undecided at 785 s
closed-window          3 of 3
credit-limits          10 of 10
query-rate             9 of 9
query-mixed            133 of 133
error-word-rate        6 of 6
core-reset-edge        130 of 130
reset-hold             78 of 78
error-backlog          37 of 37
abort-scan             36 of 36
read-forward           16 of 16
=====================  ===============================================

``make signoff`` ended with ``missed: own checks``: the RC table, the
margin table with release 1.7's table, and the clear sweep proof.

The margin table of the flow was fitted on release 1.7's builds c2s2
and c2s3. Its prediction from detailed placement missed r20's routed
WNS of 27.4 ps by 30.6 ps, 0.6 ps over the limit. The flow notes
(section 6) fit the table on the release netlist placed with other
seeds, so builds v9s2 and v9s3 were made from commit 4a5fafd's netlist
and flow with seeds 2 and 3 (routed WNS 37.9 and 19.5 ps), each judged
with the old table (off by -7.7 and +25.2 ps from detailed placement),
and ``make margin-table MARGIN_FIT_RUNS="v9s2 v9s3"`` wrote the table of
commit 912f7c9. ``make check-margins RUN=r20`` in the r20 clone with
that table passed 5 of 5. The margin at detailed placement spreads by
32.9 ps between the two seeds. The flow does not read the table, so the
layout is unchanged.

``make query-mixed`` prints for each run the most status queries
unanswered at the ports at once and the time from a query's acceptance
to its answer: at most 12 unanswered (queries waiting in the ingress
buffer and answers in the port's registers included) and 10 to 13 core
cycles in r20's own checks.

5 Run r21
=========

Run r21 is ``make signoff RUN=r21`` from a clean clone of commit
564a594 (release 1.9 with the refitted margin table and its records) on
an empty build folder, under ``env -i`` as r20. Its final DEF is byte
for byte r20's. Five minutes into the sign-off command the kernel's
out-of-memory handler killed a synthesis process that the command had
started and then the command itself, so ``make signoff`` ended ``missed:
sign-off run,own checks`` without a verdict of the command. The own
checks ran to their end: 25 of 27 passed, the margin table included
(+21.9 ps from detailed placement, +10.9 ps from the tree); the RC
table (11.06% and 11.27%) and the clear sweep proof (mutant 26
equivalent in 774 s, mutant 2 undecided at 788 s) miss. The sign-off
command was then run alone on r21's layout with the make target's
command and ``-j 8`` (``signoff run signoff/smolyan_mps-900.toml -D
run=r21 -j 8``, 38 minutes) and ended::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS smolyan_mps-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compares the figures with ``runs/signoff.csv`` as r20
wrote it, and all 27 agree.

6 Not run
=========

Power on other placement seeds, a fit of the RC table, and a design
review of the change were not made for release 1.9. The shadow and gate
enable tests run the locked testbench's traffic, which fills no lookup
queue beyond one entry (verification plan, section 12.3).
