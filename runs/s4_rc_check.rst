.. ==========================================================================
.. s4_rc_check.rst : RC table judged at global route and routed
.. ==========================================================================

==================================================
Run s4: RC table at global route and after routing
==================================================

1 Run
=====

The RC table exists for the estimates made before extraction, so its
check now judges two figures against the final extraction of the same
layout. The first is the global-route estimate that the layout tool
writes from ``5_1_grt.odb`` with the fitted table. The second is the
fitted table applied to each net's routed length per layer. Both are
the median absolute per-net error of the wire capacitance over all
routed signal and clock nets, and each must be within 8%. A routed net
without an estimate counts as a full miss, and an estimate that lacks
more than 1% of the routed nets stops the check with an error, because
a median would hide misses on up to half the nets.

The check also prints what limits the table. It fits three tables on
the routed lengths of the checked run itself, which are least squares
of the relative error per layer, least median error per layer, and
least median error per layer with a capacitance per via cut. The last
one cannot be held by ``set_layer_rc``. The least median error per
layer is the floor, the best that a per-layer table can do on these
nets. It is found by a simplex search on the median, started from the
reweighted fit of ``make rc-table`` and restarted with smaller steps,
so it is the best point found and not a proven minimum. An earlier
search with other steps found 11.66% against the check's 11.67%. These
figures are information and are not judged.

The estimate script and ``scripts/rc_table.py check`` ran on four
threads with the arguments that ``make check-rc`` gives, on the build
of run s4 (commit 8995d28), whose layout equals that of run r7. The
table is the one fitted on run r2. ``make check-rc`` itself was not
run, and no layout was rebuilt.

2 Figures
=========

The check's verdict lines on run s4 are these.

::

    FAIL estimate_capacitance: global-route estimate with the fitted table,
         median absolute error 11.89% over 102635 nets, limit 8%
    FAIL routed_capacitance: fitted table on the routed lengths, median
         absolute error 11.75% over 102635 nets, limit 8% (kit table 14.34%)
    0 passed, 2 failed

Every one of the 102,635 routed nets (1,900 of them clock nets) has a
global-route estimate. The table below gives both figures with the
kit's table beside them.

===============================  ========  ===============  ===========
Estimate                         Median    90th percentile  Clock nets
===============================  ========  ===============  ===========
global route, fitted table       11.89%    39.49%           15.80%
routed lengths, fitted table     11.75%    30.45%           12.41%
routed lengths, kit table        14.34%    34.19%           14.51%
===============================  ========  ===============  ===========

3 What limits the table
=======================

The three fits on the routed lengths of run s4 gave the median errors
below.

==============================================  ============
Fit                                             Median error
==============================================  ============
least squares per layer                         11.90%
least median error per layer (floor)            11.67%
least median error per layer and via cut        10.55%
==============================================  ============

The best of the three is the fit with a via cut term, at 10.55%, and
it still misses 8%. The fitted table comes within 0.08 points of the
floor, so no other per-layer table would meet the target on this
block.

Short nets carry most of the error. Of the 102,635 nets, 52,166
(50.8%) are under 2 um, and they hold 56.6% of the nets whose error is
over 8%. The table below splits the median error at 2 um.

==============================  ===========  ===========
Estimate                        Under 2 um   2 um and up
==============================  ===========  ===========
global route, fitted table      17.22%       8.68%
routed lengths, fitted table    14.75%       9.45%
floor                           14.51%       9.47%
fit with via cuts               12.35%       9.06%
==============================  ===========  ===========

The fitted table reads 16.22% on nets under 1 um and 9.04% on nets over
10 um. The floor underestimates the short nets, with a signed median of
-7.39%, and these nets have 6.7 via cuts per um of wire against 1.7 on
the rest. The via cut term gains 2.2 points on the short nets and 0.4
on the rest. The capacitance of via stacks and pin access, which a
length per layer cannot see, is therefore the likely cause.

Coupling does not set the limit. It is 23.9% of the extracted
capacitance and appears on 31.6% of the nets but on only 1.7% of those
under 2 um. The floor reads 8.91% on nets with coupling against 13.44%
on nets without. With coupling left out of the extraction, a per-layer
table fitted the same way reaches 12.93%, which is worse than the
11.67% with it. This corrects the reading in section 2 of *Runs r4 and
r5: fitted RC table and SLVT clock tree* and in section 5.4 of the
*Smolyan-MPS implementation flow*, where coupling was named as a cause.

4 Check on bad inputs
=====================

Each case below ran the check on the final DEF of run s4. The doubled
table has every capacitance of the fitted table times two, and its
global-route estimate was written from ``5_1_grt.odb`` by the estimate
script. The synthetic extractions give each net the fitted table's
routed estimate times 1 + u, with u uniform within 10% or 20% and a
fixed seed. They were made at run time under the build folder and are
not kept.

================  =======================  ==============  ============  ==================
Extraction        Estimate given           Estimate error  Routed error  Last line
================  =======================  ==============  ============  ==================
run s4            doubled table            111.30%         94.24%        0 passed, 2 failed
synthetic, 10%    the extraction           0.00%           5.00%         2 passed, 0 failed
synthetic, 10%    doubled table            116.48%         5.00%         1 passed, 1 failed
synthetic, 20%    the extraction           0.00%           9.92%         1 passed, 1 failed
synthetic, 10%    0.5% of nets dropped     0.00%           5.00%         2 passed, 0 failed
synthetic, 10%    2% of nets dropped       error           --            0 passed, 1 failed
synthetic, 10%    half the nets dropped    error           --            0 passed, 1 failed
run s4            none given               error           --            0 passed, 1 failed
run s4            missing file             error           --            0 passed, 1 failed
================  =======================  ==============  ============  ==================

Each verdict went the way its figure called for, and each error ended
with a failed count and exit status 1.

5 Open
======

Both figures miss 8%, and the miss stands in ``signoff/pending`` with
the fits, the floor and the shares above. A per-layer table cannot
reach the target on this block, and the via cut term that comes
closest cannot be held by the flow's RC commands. The least median
fits add about half a minute to the check.
