.. ==========================================================================
.. t1_throughput.rst : workload throughput at the 900 MHz grade
.. ==========================================================================

====================================================
Run t1: queue refill loop and throughput at 1.111 ns
====================================================

1 Run
=====

The locked testbench was built in Verilator (``--binary --timing
--timescale 1ns/1ps``) from release 1.4's RTL as the design file lists
it, the macro models, the clock gate model of the queue depth test and
the three testbench files, and run with ``+test=workload
+period_ns=P``. The testbench sets the channel period to 2.008 times P
and rounds each half period to 1 ps, so at
1.111 ns the clocks run at 1.112 and 2.230 ns and their phase passes
through every position about every 370 core cycles. A monitor outside
the repository sampled the command port, the slot write queue, the
dispatcher's per-channel state, the queue pointers on both sides and
the north completion unit in every core and channel cycle of the
stream of two-plane batches on one half.

At 1.111 ns release 1.4 printed::

    FIGURE ops_per_kcycle 997
    FIGURE ops_per_kcycle_mixed 1000
    FIGURE ops_per_kcycle_half 997
    ERROR at 7629.988 ns: workload: 997 page operations per 1000 cycles on two-plane batches of one half, expected 1000
    BENCH FAIL (1 errors)

This reproduces the figures of the design review, 995 at 1.05 ns (998
on the mixed stream), 997 at 1.111 ns, 999 at 1.2 ns and 1,000 at
1.25 ns.

2 Cause
=======

Every lost operation in the measured window is a cycle with
``cmd_valid`` high and ``cmd_ready`` low. In each of them the slot
write queue had 1 to 4 free entries, fewer than the page operations
ahead of the port, because it held writes to dies whose closed batch
was still on the ready list of one channel. The five stalls at
1.111 ns were these, with the cycle counted from the start of the
window and the state of the channel with the longest ready list.

=====  ==========  =======  ==========  =======  ==========  =========  ========
Cycle  Queue free  Channel  Ready list  Credits  Queue room  In flight  Term low
=====  ==========  =======  ==========  =======  ==========  =========  ========
1100   2           1        7           11       1           0          room
1101   2           1        7           11       1           0          room
1158   2           1        8           11       2           2          room
1159   3           1        8           11       3           2          room
1163   4           1        8           11       2           2          room
=====  ==========  =======  ==========  =======  ==========  =========  ========

At 1.05 ns the 12 stall cycles had channel 2 with 6 to 9 batches
waiting and its queue room short in most of them, and the one stall at
1.2 ns had channel 3 with 8 batches waiting and 15 of 16 credits in
use. The
channel was limited by its queue refill loop in all but that one.

The loop was timed entry by entry on channels with batches waiting,
from the channel edge that moves an entry into the output register to
the edge that loads the entry written into its place. The table gives
the mean of each step at 1.111 ns by the phase of the channel edge
within the core cycle. The read crossing and the room to publish are
in core cycles, the write crossing, the load and the loop in channel
cycles.

=====  =======  =============  ===============  ==============  =============  ==============
Phase  Entries  Read crossing  Room to publish  Write crossing  Load           Loop
=====  =======  =============  ===============  ==============  =============  ==============
0      149      1.94           4.85             1.28            1.40           6.07
1/8    124      1.81           5.00             1.36            1.40           6.15
1/4    104      1.69           4.88             1.41            1.42           6.11
3/8    101      1.56           4.92             1.47            1.36           6.06
1/2    140      1.44           5.19             1.54            1.40           6.24
5/8    109      1.32           4.84             1.59            1.43           6.09
3/4    125      1.18           4.99             1.67            1.35           6.10
7/8    153      1.06           5.08             1.67            1.38           6.12
=====  =======  =============  ===============  ==============  =============  ==============

Room to publish is 3 core cycles of pick, slot read and lane, plus the
wait of a pair's first entry for its second and the publish step of
one entry per core cycle, so 4 at the least and 5.0 on average. The
loop was 6 channel cycles at the least in every phase (5 a few times),
with a mean of 6.0, 6.1, 6.4 and 6.3 channel cycles at 1.05, 1.111, 1.2
and 1.25 ns. The loop does not depend on the phase. Four entries over
six channel cycles let a channel with batches waiting send 0.66
descriptor per channel cycle (measured), against 0.5 on average on the
half stream. The channel of each parent is drawn at random, so a
channel's bursts pile up batches on its ready list and the slot write
queue fills. Which periods miss depends on where the bursts fall, not
on one phase of the clocks. Release 1.4 at depth 4 also misses at
1.240, 1.245, 1.247, 1.254 and 1.257 to 1.259 ns, so the choice of depth
4 at 1.25 ns held at that period only.

The credits are the second limit. By Little's law on the monitor's
counts, a credit is out 34 to 40 core cycles on average (2 in the
dispatcher, 8 in the queue, 13 to 17 at the controller and 11 to 13 in
the completion path), so 16 credits carry about 0.87 descriptor per
channel cycle. The north completion unit takes at most one completion
per core cycle, the whole rate of the half stream, and issued 0.992 to
0.998 per cycle in the window. At 1.111 ns it was idle in 17 of 2,400
cycles with words in the done FIFOs but no input slot full, since a
slot takes a new word only in the cycle after it is granted. The
credits in use on the half rise through the stream. At depth 4, on
average over 201 periods, they were 29 of 64 in the first 400 cycles of
the stream and 39 at its end.

The bench window is not the cause. The stalls fall inside the window
and each is a port cycle that the design refused.

3 Change
========

``QUEUE_DEPTH`` in ``rtl/smolyan_mps.v`` goes from 4 to 6. No other
RTL file changes. The queue counts its pointers through a cyclic Gray
sequence of 12, as rule 8 of section 5.2 of the specification
provides, and ``q_room`` keeps three bits.

Depths 5 and 6 were built and swept the same way before the choice.
The table counts the runs whose figure was below 1,000, on the half
stream unless the row says otherwise.

=========================  ========  ========  =======
Sweep                      Depth 4   Depth 5   Depth 6
=========================  ========  ========  =======
periods of section 4 (49)  16 below  3 below   0 below
0.900 to 1.300 ns, 2 ps    50 below  12 below  8 below
mixed stream, same sweep   7 below   2 below   0 below
worst half figure          985       993       996
seeds 1 to 40 at 1.111     15 below  1 below   0 below
=========================  ========  ========  =======

Depth 5 reads 999 at 1.102, 1.114 and 1.120 ns, each time with a
channel at 15 or 16 credits and 9 or 10 batches waiting. The 8
remaining periods of depth 6 (0.924, 0.996, 1.018, 1.044, 1.128, 1.162,
1.202 and 1.284 ns, 996 to 999) all show a channel with 15 or 16
credits in use and 3 to 5 free queue entries, so at depth 6 the credit
loop, not the queue, sets the limit. A trial that let each completion
unit input slot take a new word in the cycle it is granted read 1,000
at all 201 periods with depth 6. It is not part of this change,
because it puts the input arbiter in front of ``pop_ready``, which runs
to the channel strips.

The two steps add 2,048 storage flops, 88 pointer and synchronizer
flops and 16 clock gates. In run q1 they added 2,136 registers, 4,581
cells and 994.4 um2 of cell area. The room from the read pointer
synchronizer into the pick takes a 4-bit Gray decode and a modulo-12
correction in place of a 3-bit decode, two more 2-input gate levels in
a generic mapping (12 against 10). Depth 5 would take 16 levels.

4 Results
=========

The table gives the workload's figures before (release 1.4, depth 4)
and after (depth 6), as ``ops_per_kcycle_half`` and, where it was not
1,000, ``ops_per_kcycle_mixed``. The other 30 periods from 1.100 to
1.122 ns and 1.240 to 1.260 ns in 1 ps steps, and 0.95, 1.0 and
1.15 ns, read 1,000 before and after.

===========  ============  ===========
Period (ns)  Before        After
===========  ============  ===========
1.050        995 (998)     1,000
1.102        999           1,000
1.109        998           1,000
1.111        997           1,000
1.115        997           1,000
1.117        997           1,000
1.120        995           1,000
1.121        999           1,000
1.200        999           1,000
1.240        997           1,000
1.245        998           1,000
1.247        997           1,000
1.254        999           1,000
1.257        998           1,000
1.258        999           1,000
1.259        998           1,000
===========  ============  ===========

All twelve bench runs of the design file (thirteen tests) pass at
1.111 ns and at the default period with the default seed, and
``+test=latency`` prints ``FIGURE fill_latency_cycles 6`` before and
after. ``tests/run_queue_depths.sh`` passes at every depth from 2
to 6. The throughput sweep of the own checks (``make
throughput-sweep``, 1.100 to 1.122 and 1.240 to 1.260 ns) gives
``44 passed, 0 failed`` with the change, where release 1.4 fails 14 of
the 44 periods.

5 Not checked
=============

No synthesis, layout or timing run was made with depth 6. Its area
against release 1.3's fixed outline, its timing at 1.111 ns (the room
path above included), power and the idle share of the flop inventory
are unchecked, and so are the sign-off command, the four-state and
scan checks and the unit comparisons of the own checks. The 8 periods
of the wide sweep that stay below 1,000 are a limit of the credit loop
and the completion units, which this change does not touch. Other
seeds were run at 1.111 ns only.
