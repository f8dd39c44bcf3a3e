.. ==========================================================================
.. g4_power.rst : standard-cell power of the 900 MHz grade
.. ==========================================================================

======================================================
Runs g4 and p5 to p7: the power goal at 1.111 ns
======================================================

1 Cause
=======

Run g4 is the first layout with every channel queue six deep (commit
a0b36fd, with the RC table fitted again on g3). Its sign-off run
(``--only slack,electrical,power``) passed slack and electrical and
read 9.238 mW of standard cells on the workload at TT, against the
grade's goal of 8.945 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed, 721 s
   figures: power_mw=42.621 period_ns=1.111 setup_slack_ns=0.037326 hold_slack_ns=0.006041

The sign-off's instance table splits the 9.238 mW into 2.78 mW of
clock tree, 2.88 mW of flops and 3.58 mW of logic and data buffers.
Cells of the kit's BUF family draw 3.87 mW, about 2.5 mW of it in the
clock tree and 1.37 mW in the 6,946 buffers that global placement's
timing repair inserted and no later stage removed.

The own idle power check, run at 1.112 ns on the layouts of g3 (depth 4)
and g4 (depth 6), gives the cost of the deeper queues over the same
full-load window.

=========  =====  ===========  ===========  ==========
Run        Depth  Full load    Idle         Idle share
=========  =====  ===========  ===========  ==========
g3         4      11.789 mW    1.562 mW     13.25%
g4         6      12.443 mW    1.719 mW     13.82%
=========  =====  ===========  ===========  ==========

The two extra entries of each queue add 0.65 mW at full load in that
window, 5.5%. The queue storage flops themselves draw 0.24 mW in g4, so
most of the rise is in the buffers and read multiplexers of the wider
queues. Scaled by the ratio of the sign-off figure to the own check's
full load in release 1.3 (7.748 against 10.285 mW), depth 4 would have
met the goal and depth 6 misses it by about 0.3 mW.

2 Attempts
==========

Three flow measures were tried, each a build of the same netlist, and
each judged by the sign-off power check. Runs p5 to p7 were built with
release 1.0's RC table (commit bf4f420), g4 with the table fitted on
g3, so each of p5 to p7 differs from g4 by the table and its measure.

=====  ===============================================  ==========  ==========  ========
Run    Change                                           Cells, mW   Setup, SS   Hold, FF
=====  ===============================================  ==========  ==========  ========
g4     none                                             9.238       +37.3 ps    +6.0 ps
p5     global placement keeps none of its timing        9.216       +35.9 ps    +4.8 ps
       repairs (``GPL_KEEP_OVERFLOW = 0``)
p6     the tree's leaves aim at 75 ps in place of       9.218       +40.9 ps    +5.9 ps
       60 ps (``CTS_LEAF_SLEW``)
p7     as p6, with power recovery on 50% of the paths   9.295       +42.9 ps    +6.1 ps
       with slack after the tree
=====  ===============================================  ==========  ==========  ========

In p5 the placement's buffers fell from 6,946 to 1,655, but the
resizing after placement then added 2,878 slew buffers and the repairs
after the tree 1,662 buffers and more hold buffers, so the logic drew
the same. In p6 the leaf buffers drove more flops each, and the worst
clock pin slew at TT rose from 39.2 ps to 52.2 ps against the sign-off
limit of 60 ps, but the clock tree drew only 0.015 mW less. The
stock power recovery after global routing stops on a power report that
needs a corner named, so p7 ran ``repair_timing -recover_power 50`` in
the hook after the tree. It resized 4,855 cells (2,745 to a higher
threshold voltage) and took setup from +28.8 ps to +17.1 ps at that
stage, and the repairs after global routing then upsized more, so the
logic drew 0.08 mW more.

The three figures lie within 0.08 mW of each other, less than the
0.094 mW that two seeds of one netlist differed by in release 1.3, so
none of the measures is a gain, and the flow keeps its settings with
release 1.0's RC table. The release build (run s15) gives the figure of
that flow.

3 Result
========

The power goal is missed by about 0.3 mW with queues six deep, and it
stays in the pending list with the figure of the release build. The
cause is the depth that the throughput needs (run t1). The idle share
stays under 15%.

4 Not run
=========

No layout of depth 5, and no measure in the RTL for the queues' read
and write paths, were tried. The builds p5 to p7 had no full sign-off
run and no own checks.
