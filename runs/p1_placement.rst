.. ==========================================================================
.. p1_placement.rst : placement of the closed-throughput RTL
.. ==========================================================================

============================
Run p1: placement at 24fab5e
============================

1 Run
=====

Commit 24fab5e was taken through placement and the clock tree with
``make cts NUM_CORES=4``. Synthesis gave 84,443 cells with 23,530
registers. The floorplan script sized the die at 209.52 x 162.54 um
(1.29:1) for 51.7% effective utilization.

The figures below are the flow's.

=====================  ==========  ===================================
Stage                  WNS (ps)    Notes
=====================  ==========  ===================================
global placement       -34.5       one endpoint, TNS -34.5 ps
detailed placement     0           worst slack +15.7 ps
placed Vt mix          --          LVT 6.0%, RVT 91.6%, SLVT 2.4%
=====================  ==========  ===================================

The worst path at global placement runs from a map-pair register of the
north completion unit into its map register file. The placement checks
passed in both modes, with ten legal macros and both supplies
connected.

2 Clock tree
============

Before the repair that follows the tree, the report showed a latency of
about 367 ps to the latest flops against about 190 ps at the clock
gates, which is over the 350 ps insertion cap of the specification. The
gated branches start far earlier than the flops that they feed. The
project's own skew and insertion script has not run yet.
