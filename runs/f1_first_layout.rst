.. ==========================================================================
.. f1_first_layout.rst : first layout of the full design
.. ==========================================================================

=========================
Run f1: first full layout
=========================

1 Run
=====

The flow of commit 4729ef0 was run from synthesis through detailed
routing at eight threads, on the designed floorplan with the scan
chains stitched and the clock trunks placed. The outline came out at
209.1 x 162.0 um for 52% utilization.

The table gives the figures at each stage that the run reached.

=====================  ==========  ==========  =======================
Stage                  WNS (ps)    Hold (ps)   Other
=====================  ==========  ==========  =======================
detailed placement     -52.4       --          checks clean, both modes
clock tree, repaired   +22         +10         3,988 hold buffers
global route           --          --          27, then 11, then 6
                                               overflowed tracks
detailed route         --          --          667 violations
=====================  ==========  ==========  =======================

2 Diagnosis
===========

Of the 667 router violations, 612 were on M4, most of them where the
macro pins on each macro's west edge meet the routing, and the rest were
shorts on M5 near x = 175.8 um in the east band of macros. Nets stayed
unrouted, and extraction refused the layout, so the final report, GDS
and sign-off run were not made. Pin access in front of the macros and
the channels between the macro columns are the next work.

3 Unchecked
===========

The final report, GDS, hand-off views and the whole sign-off run were
not run. Skew and insertion delay were read from the flow's report only.
