.. ==========================================================================
.. q1_queue_depth.rst : trial synthesis at every queue depth
.. ==========================================================================

===================================
Run q1: queue depth from cell count
===================================

1 Run
=====

The full RTL was synthesized at the slow corner at every legal
``QUEUE_DEPTH`` (``make queue-depths``), on the RTL of commit 4729ef0.
The counts below are the synthesis tool's, before scan, clock tree and
repair.

===========  ======  =========  ===========
QUEUE_DEPTH  Cells   Registers  Area (um2)
===========  ======  =========  ===========
2            78,006  21,274     15,576.4
3            82,321  22,386     16,166.6
4            84,643  23,410     16,631.5
5            87,731  24,522     17,178.0
6            89,224  25,546     17,625.9
===========  ======  =========  ===========

2 Decision
==========

Every depth is at least 60% over the planned 48,000 cells, and depth 2
comes nearest. Depth 2 does not keep one operation per core cycle when
the traffic uses one half. A queue of two descriptors drains in about
five channel cycles around the clock-crossing round trip, so four
channels carry about 0.7 operation per core cycle (the back-end unit
bench measured 0.70). The design therefore stays at depth 4, the
smallest depth at which every testbench run reaches 1,000 operations per
1,000 cycles (commit 24fab5e). The cell count stays under the ceiling of
96,000 in the limits, and the surplus over the plan is listed in the
README.

The registers are about 70% over the planned 13,500. Most of the
surplus is in the dispatcher's ready lists (24 entries per channel with
the fill-latency stamps), the die state array and the two completion
units' batch tables. Synthesis of commit 24fab5e at depth 4 gave 84,443
cells, 23,530 registers and 16,719.8 um2.
