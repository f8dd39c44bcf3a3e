.. ==========================================================================
.. r3_clock_outline.rst : shorter clock trunks and the scan outline
.. ==========================================================================

==============================================
Run r3: shorter clock trunks and the outline
==============================================

1 Run
=====

The RTL of commit 6d46f97 was taken from synthesis to the final report
with the flow of commit e62b89b, on eight threads, and then judged by the
project's own checks and a whole sign-off run (run s2).

2 Cause
=======

Run r2 measured 424.1 ps of insertion delay on ``core_clk`` (a macro
clock pin, latest register 391.5 ps) and 372.5 ps on ``chan_clk``,
against 350 ps. The clock path of the latest ``chan_clk`` register shows
where the time went. The trunk held a buffer every 40 um, so five
BUFx16f took 168 ps before the tree began, 31 ps each at the slow
corner, while the 40 um of M7 between them added under 2 ps.

::

    1    6.9   14.9   31.8   39.6 ^ chan_clk_trunk_0/Y (BUFx16f_ASAP7_75t_R)
    1    7.0   15.0   30.9   70.6 ^ chan_clk_trunk_1/Y (BUFx16f_ASAP7_75t_R)
    1    6.8   14.8   31.0  101.5 ^ chan_clk_trunk_2/Y (BUFx16f_ASAP7_75t_R)
    1    7.1   15.2   30.9  132.4 ^ chan_clk_trunk_3/Y (BUFx16f_ASAP7_75t_R)
    4   19.0   28.9   35.8  168.3 ^ chan_clk_trunk_4/Y (BUFx16f_ASAP7_75t_R)

The macro clock pins hung on a BUFx8 at the leaf level, which drove two
pins of about 25 fF each with a slew of 99 ps and came 33 ps after the
latest register.

The starting utilization read 57.5% against 52%, because the outline
was sized on the synthesized netlist before the flops are swapped for
scan flops and before the tap cells are placed.

3 Fix and figures
=================

The trunk buffers now stand 150 um apart, two to a domain, and the trunk
and macro clock buffers are LVT BUFx16f named in the clock cell list.
The outline script counts each flop at its scan twin's area and adds an
estimate of the tap cells, which gives a core of 216.432 x 166.860 um
and a die of 220.752 x 171.180 um. The table compares the two runs.

=============================  ==============  ==============
Figure                         r2              r3
=============================  ==============  ==============
Trunk buffers, core and chan   4 and 5         2 and 2
Insertion delay, core_clk      424.1 ps        346.8 ps
Insertion delay, chan_clk      372.5 ps        290.4 ps
Skew, core_clk and chan_clk    29.6, 19.3 ps   38.1, 11.5 ps
Starting utilization           57.5%           51.7%
Flow's final worst setup       +30.9 ps        +123.2 ps
Router violations              0               0
=============================  ==============  ==============

Skew and insertion of r2 were read after the clock tree with placement
parasitics, those of r3 on the routed tree with the extracted SPEF. The
latest ``core_clk`` pin of r3 is still a macro clock pin, 10 ps after
the latest register.

4 Sign-off
==========

Run s2 judged r3 with the crossing entries of commit ffda966. Its lines
are given in ``s2_signoff.rst``.

5 Open
======

The ``core_clk`` insertion delay of r3 leaves 3 ps to its limit, and the
macro clock pins are its latest points.
