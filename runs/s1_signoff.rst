.. ==========================================================================
.. s1_signoff.rst : first whole sign-off run on the routed design
.. ==========================================================================

=================================================
Run s1: first whole sign-off on the routed design
=================================================

1 Run
=====

The routed design of commit 6d46f97 (run r2: the floorplan of run r1
and trunk nets named apart from their buffers) was judged by
``signoff run signoff/smolyan_mps.toml -D run=route2``, both modes and
every corner. An earlier attempt on run r1 could not read the final
netlist, because each clock trunk buffer and its output net had the same
name. That stopped the rtl, structure, crossings, equivalence, power and
drop checks and left the trunk nets without parasitics. Commit 6d46f97
renames the nets.

2 Results
=========

The lines below are the command's, as far as the run had come when this
record was written.

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 5508 crossings with no [[crossing]] entry
            fail unlisted/shift: 5508 crossings with no [[crossing]] entry
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are
            estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed

Setup and hold slack pass in both modes at the slow and fast corners on
extracted parasitics. Slack on paths through the macros rests on their
typical-only views and is an estimate.

3 Diagnosis and next step
=========================

The crossings check fails because the configuration lists no
``[[crossing]]`` entry yet. The crossings it found are the two reset
pins into the four reset synchronizers, the Gray pointers and
synchronized flags of the channel queues and completion FIFOs, and the
FIFO words read on the other clock. Each needs its entry with the
synchronizer, reset or qualified scheme.

4 Not reached
=============

When this record was written the checks routing, power, ir, rtl,
clocks, sdc, constrained, exceptions, goals and record had not
finished, so the run has no verdict line here and none of them is
claimed. The run was made without ``--record``, so ``runs/signoff.csv``
does not exist yet.
