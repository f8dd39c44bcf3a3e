.. ==========================================================================
.. m22_metal_change.rst : mapping of release 1.4 onto the spares
.. ==========================================================================

=====================================================
Runs m22a to m22c: release 1.4 mapped onto the spares
=====================================================

1 Runs
======

Runs m22a to m22c are the layout step of the metal-only change
(``flow/stages/spare_patch.tcl``) on a copy of release 1.3's final
database, the layout of run s11, with three mappings of the ingress
group of ``eco/eco2/spares.txt``. The chain group, the register and the
gating of the cache flag, was the same in all three (cluster
``spare_19``). Slack figures are those of the step's own extraction at
the slow corner, the worst path through each used spare. Run m22c is
the mapping of commit a04eeba.

In release 1.3 the legal decode of the configuration packet ends in
one gate, an AO32 whose output is "not legal, or kind bit 127" and
feeds the packet flag and the error flag. The error flag also feeds the
ready register of the command port through the error buffer's room,
and the path from ``cmd_data`` through the decode to that register had
109.6 ps to spare. No cluster lies within 31 um of the decode, and the
two nearest (``spare_09``, ``spare_14``) lie 33 to 35 um from it.

2 Attempts
==========

==========  ========================================  =======  =========================
Run         Ingress mapping                           Cluster  Slow setup through it
==========  ========================================  =======  =========================
m22a        AND2 on the decode's output, with the     09       -29.3 ps
            value's upper bits five gates from it
m22a'       the same, the value's upper bits two      09       -11.8 ps
            gates from it
m22b        AO22 on the window class input of the     09       -32.0 ps
            decode's last gate
m22c        AO22 on the error flag's kind bit 126     14       +48.3 ps
            input, OAI21 ahead of the packet flag
==========  ========================================  =======  =========================

m22a put an AND2 between the decode's last gate and its two loads. The
path from ``cmd_data[9]`` through the value bits' OR tree ran through
all five gates of the group (1,122.7 ps at the tree's output, 1,319.3 ps
at the AND2) and missed the ready register by 27.8 ps. With the value
bits moved to the group's last OR (m22a'), the worst path ran through
the decode itself: the AO32, an x1 cell, now drove 36.5 um of wire to
the cluster, and the AND2 38.9 um back, which took 72 ps from the AO32
output to the AND2 output. -11.8 ps was left.

m22b moved the gate ahead of the AO32, on its window class input, whose
path had 137.6 ps to spare, with an AO22 that takes the value bits last.
The taps then loaded the decode's x1 OR gates with the wire to the
cluster: the OR4 of the index bits took 130.7 ps and the OR5 of the
window class 127.2 ps, and the path from ``cmd_data[125]`` missed by
32.0 ps.

m22c leaves the decode's gates without new loads on its slow nets. The
error flag is the kind bit 126 AND the decode's output, OR a zero
count, in one AO21 whose kind input comes from the port's buffer with
372.9 ps to spare (arrival 923.7 ps). The group gates that input with
"not a legal select 3 packet, or kind bit 127" in an AO22 that takes
the value bits last, and adds the legal select 3 packets to the packet
flag in an OAI21 just ahead of its register (146.9 ps to spare). The
close-all flag needs no change, since select 3 never closes. The worst
path through the group reached the ready register with 48.3 ps to
spare, and the worst hold through it at the fast corner was +57.9 ps.

3 Result of m22c
================

The step's report::

    group ingress: cluster spare_14 at (79.3, 80.0), 517.1 um to its taps and loads in all
    group chain: cluster spare_19 at (48.6, 49.7), 171.8 um to its taps and loads in all
    changes: 0 cells added, 0 removed, 0 resized, 0 moved, 46 nets connected again
    router violations: 0
    unrouted nets: 0
    antenna violations: 0
    after   slow  worst setup slack     48.2 ps, worst hold slack     18.9 ps
    after   fast  worst setup slack    349.4 ps, worst hold slack      5.6 ps

The flop of the chain group reached its data pin with 35.0 ps of hold
to spare at the fast corner, and its chain neighbour's scan input with
33.5 ps. The detailed router needed two passes (3 violations, then 0).
The three mappings are the three attempts that a path broken by the
spares' wires gets before the change goes to the functional ECO flow;
the third closed, so none went there.

4 Not checked here
==================

The step's slack is the flow's extraction, not the sign-off command's.
The sign-off figures of the layout of m22c are those of runs s12 and
s13.
