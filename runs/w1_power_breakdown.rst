.. ==========================================================================
.. w1_power_breakdown.rst : standard-cell power of s15 by cause
.. ==========================================================================

============================================================================
Runs w1 and w2: the power of release 1.5 by cause, and two data pin measures
============================================================================

1 Runs
======

Run w1 breaks down the 9.137 mW of standard-cell power that the record
run s15 draws on the sign-off workload at TT, against the grade's goal
of 8.945 mW. It took the sign-off command's power check alone on the
layout of s15 (``--only power -D run=s15``), the idle power check with
the RTL of commit e6bcc87 (the RTL of s15), and ``make power-breakdown``
on that activity, with scripts of the run that class every instance by
clock level, by the prefix that the flow gives its buffers, and by the
data cone of each register group. Runs w2 and w2b are builds of commit
e6bcc87 with the completion unit's two-entry input buffers (section 11
of the plan). Run w2 also holds the two measures of section 4. Each was
built with ``make final`` on eight threads (w2) or fewer (six for w2b
and w2s2, four for w2bs2), on the default placement seed and on seed 2
(``PLACEMENT_SEED=2``), and judged by the sign-off power check alone.

The sign-off check of w1 gives these figures:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1428 s
   figures: power_mw=42.514
   macro_power_mw 33.377, clock 2.679, sequential 2.880, combinational 3.578
   internal 4.795, switching 4.244, leakage 0.098 (standard cells)

The own check on the same layout read 12.147 mW at full load and
1.701 mW at idle, 14.00%. The sign-off figure is 0.752 of the full-load
figure, and every estimate below is scaled by that ratio.

2 Breakdown
===========

The table splits the sign-off figure by class. Clock buffers and gates
are found by tracing each clock port to its sinks. A buffer lies above
the gates when no clock gate stands between it and the port.

=======================================  ======  ========  =====
Class                                    Cells   mW        Share
=======================================  ======  ========  =====
flops, clock pin and data                25,672  2.880     31.5%
logic from synthesis                     46,299  1.443     15.8%
buffers and inverters from synthesis     13,120  0.395     4.3%
core_clk trunk                           2       0.049     0.5%
core_clk buffers above the gates         75      0.640     7.0%
core_clk gates, levels 1 to 3            884     0.231     2.5%
core_clk buffers below the gates         1,967   1.473     16.1%
chan_clk trunk                           2       0.023     0.3%
chan_clk buffers above the gates         31      0.152     1.7%
chan_clk gates                           64      0.023     0.2%
chan_clk buffers below the gates         116     0.088     1.0%
placement repair (``rebuffer``)          7,170   1.372     15.0%
hold repair (``hold``)                   6,386   0.186     2.0%
port buffers (``output``, ``input``)     1,572   0.117     1.3%
slew repair (``load_slew``)              146     0.043     0.5%
rebuilt logic (``remap``)                148     0.021     0.2%
spare cells, ties, scan port buffers     1,462   0.001     0.0%
standard cells                                   9.137
=======================================  ======  ========  =====

Switching is 4.244 mW, internal power 4.795 mW and leakage 0.098 mW.
RVT cells (96,581) draw 5.848 mW with 0.015 mW of leakage, LVT cells
(4,947) 0.597 mW with 0.007 mW, and SLVT cells (3,588, the clock buffers
and the faster logic) 2.692 mW with 0.077 mW. Leakage is 1.1% of the
total, so no threshold swap can matter.

The core clock's gates split 147, 481 and 256 on levels 1 to 3. The
buffers below level 1 draw 0.978 mW and those below level 2 0.482 mW.
The busiest branches are the completion units' unit gates (24 and 22
buffers right below them, 0.18 mW each in the full-load window), the
decode, decision and ingress stage gates, which open in every cycle of
full load, and the parent counter's unit gate. Above the gates, 110
buffers feed 211 gates and 315 ungated flops, the same 0.874 mW at idle
as at full load.

By unit, with the flow's buffers counted to the unit of the cell that
drives them, the figure splits as follows.

======================  =====  =====  =====  ===========  ============
Unit                    Total  Clock  Flops  Logic        Flow buffers
======================  =====  =====  =====  ===========  ============
``cpl_unit`` (2)        1.594  0.596  0.470  0.315        0.213
``dispatcher``          1.226  0.169  0.275  0.448        0.334
``window_engine``       1.040  0.285  0.408  0.183        0.164
clock root and ports    1.037  0.865  0.000  0.008        0.165
``slot_store``          0.937  0.115  0.227  0.236        0.359
``chan_queue`` (8)      0.892  0.176  0.449  0.138        0.129
``parent_counter``      0.663  0.184  0.243  0.138        0.097
``die_decoder``         0.661  0.125  0.244  0.151        0.141
synchronizers           0.358  0.000  0.228  0.097        0.034
``cmd_ingress``         0.287  0.064  0.158  0.035        0.030
``cpl_egress``          0.189  0.061  0.080  0.026        0.022
``done_fifo`` (8)       0.175  0.037  0.096  0.032        0.009
``config_regs``         0.079  0.001  0.003  0.031        0.044
======================  =====  =====  =====  ===========  ============

The flow's buffers were counted by prefix and traced from each net's
first driver that synthesis made to its final sinks. Placement's timing
repair inserted the ``rebuffer`` cells against the slew, capacitance
and fanout of long or wide nets, as the table shows.

======================================  ======  ========
Nets behind ``rebuffer`` cells          Cells   mW
======================================  ======  ========
32 sinks or more, span 60 um or more    2,127   0.598
8 to 31 sinks, span 60 um or more       1,078   0.437
32 sinks or more, span under 60 um      494     0.179
8 to 31 sinks, span under 60 um         929     0.083
under 8 sinks                           1,262   0.114
behind an input port (and 1,225 hold)   1,280   0.115
======================================  ======  ========

The nets with 32 sinks or more are selects and resets: the synchronized
resets (up to 1,676 sinks and 89 buffers), the decoder's member selects
into the die state array (311 sinks each), the completion units'
batch-table selects and the slot queue's hit flags. The wide nets with 8
to 31 sinks are mostly the two 128-bit lane buses, which reach all
eight channel queues. Hold repair put 4,760 buffers on scan chains
(flop to scan input), drawing 0.043 mW, and 401 on data paths, drawing
0.039 mW. The ``load_slew`` buffers mend slew after placement, and the
``remap`` cells are logic that the repair after global routing rebuilt.

Power by register group, with the logic of each group's data cone,
puts the channel queues' storage first: 0.217 mW in the 6,144 storage
flops and 0.815 mW in their write path, 11.3% of the figure. The lane
data is isolated for each channel by an AND gate, but placement put
those gates at the queues (channel 0's at y = 139.9 um), so the raw lane
buses run to all eight queues. In each queue every entry's data pin saw
the lane data. In the full-load window the storage flops' data pins
toggled 712,377 times against 81,702 changes of their outputs. The
read path (output register and read multiplexer) draws 0.271 mW. The
die state array shows the same pattern: the batch fields of eight dies,
one in each group, saw every operation's fields, with 155,547 data pin
toggles of the block field against 12,871 changes. The ingress, decode
and decision registers of the 128-bit descriptor are clocked in every
cycle of full load, 0.24 to 0.16 mW each with their cones, and 77 of
their bits are host context that the block only carries.

3 Measures
==========

Each measure was estimated before it was built, on the full-load
activity of w1 with the data pin activity of the affected flops and of
their drivers scaled as the measure would, and scaled by 0.752.

====  ============================================  ==========  ================
Id    Measure                                       Estimate    Status
====  ============================================  ==========  ================
M1    ``chan_queue``: an entry's data input is      0.12 to     built (w2)
      ``take_first & data0 | take_second &          0.20 mW
      data1``, so only the entry being written
      sees lane data (no added cell)
M2    ``window_engine``: the batch fields are       0.10 mW     built (w2)
      steered by the die's own select in place
      of the member select (one die, not eight,
      sees the fields)
M3    ``dispatcher``: fill latency age formed for   0.03 mW     not built
      the picked channel only (one subtractor                   (timing, the
      in place of eight, about 150 cells less)                  latest synthesis
                                                                path ends there)
M4    ``slot_store``: each write queue entry's      0.04 mW     rejected (about
      data gated by its push                        net         1,664 cells)
M5    lane isolation kept next to the dispatcher,   up to       flow measure,
      so that each queue's copy travels alone       0.3 mW      not tried
M6    a region gate above the east band's unit      0.05 to     not built
      gates (toward the root)                       0.07 mW     (insertion delay
                                                                311 to 342 of
                                                                350 ps)
M7    host context carried past the decode and      0.10 mW     not built
      decision stages in one written buffer
M8    queue output register loaded by field, only   0.02 to     not built
      where the field changes                       0.04 mW
====  ============================================  ==========  ================

M1 and M2 load registers only where their data change and hold the
inputs of the other entries constant. Neither changes a register's
value in a cycle in which its clock runs, since the clock gate of an
entry opens only with ``take_first`` or ``take_second`` and that of a
die's fields only with its die select, so the ports see the same values
cycle by cycle. Synthesis put the area at 17,761.5 um2 against 17,708.0
um2 without them (+53.5 um2).

4 Results
=========

The sign-off power check gave these figures. Run w2b is the reference,
with the completion unit's buffers and without the measures.

======  ===================================  =========  ==========  ==========  ========
Run     Content                              Seed       Cells, mW   Setup, SS   Hold, FF
======  ===================================  =========  ==========  ==========  ========
s15     release 1.5                          default    9.137       +29.8 ps    +6.5 ps
w2b     s15 with the input buffers           default    9.295       +30.0 ps    +6.7 ps
w2      w2b with M1 and M2                   default    8.868       +35.2 ps    +7.6 ps
w2s2    w2b with M1 and M2                   2          8.853       +26.6 ps    +5.2 ps
w2bs2   w2b                                  2          9.334       +31.3 ps    +6.5 ps
======  ===================================  =========  ==========  ==========  ========

Slacks are the flow's own after routing, before the ECO stage's repair
where it changed nothing. The classes of the sign-off instance tables
compare as follows, in mW.

=======================================  =====  =====  =====
Class                                    s15    w2b    w2
=======================================  =====  =====  =====
flops                                    2.880  2.887  2.781
logic from synthesis                     1.443  1.360  1.254
buffers and inverters from synthesis     0.395  0.419  0.389
core clock, all levels                   2.393  2.434  2.460
chan_clk, all levels                     0.286  0.364  0.355
placement repair (``rebuffer``)          1.372  1.475  1.319
hold repair                              0.186  0.124  0.162
rebuilt logic (``remap``)                0.021  0.098  0.000
other flow buffers                       0.161  0.134  0.149
standard cells                           9.137  9.295  8.868
=======================================  =====  =====  =====

The channel queues' storage flops fell from 0.218 to 0.161 mW and the
die array's batch field flops from 0.113 to 0.058 mW between w2b and
w2. The rest of the difference is in the logic of their data cones and
in the buffers, and part of it is the spread between builds (the
``remap`` cells and the chan_clk tree differ by up to 0.08 mW between
builds of near netlists).

On two placement seeds the measures take the figure from 9.295 and
9.334 mW to 8.868 and 8.853 mW, 0.45 mW on average, more than the
0.22 to 0.30 mW estimated. Both builds with the measures stay 0.08 to
0.09 mW under the goal of 8.945 mW, and both miss the aim of 8.85 mW,
by 0.018 and 0.003 mW. The completion unit's input buffers cost 0.16
and 0.20 mW over s15 on the two reference seeds, not the 0.03 mW of
their 32 control flops alone, since their 320 data flops and the
tree that feeds them are clocked at full load too. The own check on w2
reads 11.802 mW at full load and 1.762 mW at idle, 14.93% against the
15% limit (s15: 14.00%), because the measures lower full load only and
the buffers raise idle.

5 Checks and not run
====================

The sign-off command's design and bench checks passed on the RTL of w2
(14 and 16 items, 1,000 operations per 1,000 cycles on all three
streams). The placed netlist of w2 was proven equal to its RTL
(``make equivalence``, exit 0), and the idle power check passed on w2
with BENCH PASS on the netlist. The own checks other than the idle
power check on s15, the clock check (skew and insertion delay) and the full
sign-off did not run on w2. Measures M3 to M8 were estimated only.

6 What went into release 1.6
============================

M1 went into release 1.6 with the area measures of the same release
(synthesis at high effort, tie cells shared, bits 81 to 77 of the queue
entries not stored). M2 did not: ``make gate-shadow`` on the RTL with
M2 (run b2) failed the window engine in both core reset runs, 20
mismatching samples each against release 1.1's unit, so M2 changes
what the window engine shows after a core reset and was taken out
before the release build. The sign-off power check read 8.614 mW on
run b2 (M1, M2 and the area measures, default seed), with setup
+33.5 ps and hold +3.1 ps. The release build's figure, with M1 and the
area measures and without M2, is in the release's run record.
