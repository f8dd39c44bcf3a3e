.. ==========================================================================
.. r6_r7_idle_gating.rst : clock gates for idle power
.. ==========================================================================

==========================================
Runs r6 and r7: clock gates for idle power
==========================================

1 Runs
======

Run r6 took the RTL with the bookkeeping registers gated through the
flow of run r5. Run r7 added the gates on the macro clock pins, as in
commit b4fa09d. Both ran on eight threads.

2 Cause
=======

The idle power check on run r2 read 23.5% of full load against 15%.
Instance power over the idle window split as follows.

=====================================  =========  ===========
Group                                  Instances  Idle power
=====================================  =========  ===========
clock buffers above the gates          240        1.33 mW
flops (894 ungated ones draw ~1 uW)    23,530     1.12 mW
logic                                  75,939     0.25 mW
macro clock buffers                    10         0.21 mW
clock gates                            256        0.07 mW
=====================================  =========  ===========

The ungated flops were pointers, counts and flags written every cycle,
such as the dispatcher's ready-list pointers (40 flops) and the FIFO
pointers of both sides, and they held the clock tree up to them across
the whole die.

3 Fix and figures
=================

Commit b4fa09d puts 54 gates on the bookkeeping registers and one on
each macro clock pin. The table gives the figures, at the typical
corner with the extracted parasitics of each run.

==============================  ===========  ===========  ===========
Figure                          r2           r6           r7
==============================  ===========  ===========  ===========
Ungated flops                   1,199        291          291
Clock gates                     256          310          328
Full-load power, std cells      12.76 mW     12.66 mW     12.71 mW
Idle power, std cells           2.99 mW      2.00 mW      1.75 mW
Idle share                      23.5%        15.8%        13.7%
Insertion, core and chan        424, 373 ps  298, 258 ps  279, 259 ps
Flow's final worst setup        +30.9 ps     +61.4 ps     +38.0 ps
==============================  ===========  ===========  ===========

The insertion delay of r2 was read on the placed tree, those of r6 and
r7 on the routed tree. At idle in r7 the clock group still draws most of the standard-cell
power, the tree that reaches the 328 gates and 291 ungated flops.

4 Margin table
==============

The margin table of run r6 (``flow/margins.txt``) predicts the routed
WNS of r7 from its detailed placement (-23.5 ps) and post-CTS (+35.5 ps)
slack within 23.2 and 7.8 ps of the routed +38.0 ps.
