.. ==========================================================================
.. r4_r5_rc_table.rst : fitted RC table in the flow, SLVT clock tree
.. ==========================================================================

===================================================
Runs r4 and r5: fitted RC table and SLVT clock tree
===================================================

1 Runs
======

Run r4 took the RTL of run r3 through the flow of commit b4f73fc, whose
pre-route estimates use the per-layer table fitted to the extraction of
run r2 (``flow/platform/rc_table.tcl``). Run r5 added the clock changes
of commit 7bfa857. Both ran on eight threads.

2 RC table
==========

``scripts/rc_table.py`` reads each signal net's routed length per layer
and its via cuts from the final DEF, and its wire capacitance from the
SPEF, which holds no pin capacitance. The fitted capacitance lies within
15% of the kit's per layer, and the fitted M2 resistance is 30 ohm/um
against the kit's 46. The median absolute per-net error of the wire
capacitance is given below.

==============================  ===========  ===========  ===========
Estimate                        Run r2       Run r4       Run r7
==============================  ===========  ===========  ===========
fitted table (fitted on r2)     11.69%       12.01%       11.75%
kit table                       14.06%       14.70%       14.34%
global route, fitted table      11.92%       11.78%       --
==============================  ===========  ===========  ===========

The specification asks for 8%. Half the nets are shorter than 2 um, and
their error is 16% where a net is under 1 um against 9% above 10 um.
Coupling is a quarter of the extracted capacitance and varies with each
net's neighbours, which no per-layer figure can follow. Three fits were
tried on run r2: least squares per layer (11.7%), least median error
per layer (11.6%) and per layer with a capacitance per via cut (10.7%),
which ``set_layer_rc`` cannot hold. Fitted to the sign-off extraction of
run r3, the per-layer error is 13.1%. The miss stands in
``signoff/pending``. The reading of coupling above was corrected later.
A per-layer table fitted without coupling reaches only 12.93% on run s4,
and the short nets set the limit (*Run s4: RC table at global route and
after routing*, section 3).

3 Clock tree
============

With the fitted table the LVT tree of r4 came out 15 ps slower than that
of r3 and reached 363.3 ps at a macro clock pin, over the 350 ps limit.
Run r5 builds the trunks, trees and macro clock buffers from SLVT cells
and feeds each macro buffer from the input of the nearest leaf buffer's
driver, one level higher. The table compares the runs.

=============================  ========  ========  ========
Figure                         r3        r4        r5
=============================  ========  ========  ========
Insertion delay, core_clk      346.8 ps  363.3 ps  302.1 ps
Insertion delay, chan_clk      290.4 ps  294.3 ps  251.2 ps
Skew, core_clk                 38.1 ps   39.7 ps   37.0 ps
Skew, chan_clk                 11.5 ps   12.1 ps   14.1 ps
SLVT share of instances        1.6%      --        4.1%
Flow's final worst setup       +123.2    +82.5     +116.2
=============================  ========  ========  ========

4 Open
======

The placement and post-CTS setup slack of r4 and r5 lay 104 to 138 ps
and 57 to 91 ps under the routed WNS, because the repair after global
routing gained about 100 ps in both. Run r5's margins against the table
of run r2 missed by 113 and 82 ps. The RC error stays over its limit.
