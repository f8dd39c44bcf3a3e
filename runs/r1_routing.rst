.. ==========================================================================
.. r1_routing.rst : routing closure at the macro pins
.. ==========================================================================

==========================================
Run r1: routing closure at the macro pins
==========================================

1 Run
=====

The RTL of commit 24fab5e was taken from synthesis to the final report
in a run folder of its own, with the floorplan changed from run to run.
The delivered result is the last row of the table (floorplan of commit
077416d).

2 Cause
=======

A new run of the unchanged flow ended detailed routing with 2,230
violations, 97% of them M4 spacing, short and end-of-line faults within
0.1 um of macro pin edges. Where an M5 track ran 0 to 6 nm from a macro's
pin column, the router dropped a via straight onto the pin, and the via's
M4 pad hit the macro's own supply stripes 0.024 um behind the pins. The
map and status macros sat 16 to 18 nm off the tracks and had none of
these faults. The two status RAMs were stacked with no gap, which left
their pins 0.048 um from the neighbour's M4 obstruction against a
spacing of 0.072 um. The stacked slot pairs form a wall 67 um tall that
537 nets cross on M6 alone.

3 Fix and figures
=================

Each macro's x position is now taken from the M5 track grid so that its
pin column stays 16 to 24 nm clear of the tracks, the status RAMs have
two M4 tracks between them, and the slot pairs a 4.32 um channel. The
table gives the figures of each step. Overflow is in global-route
tracks at the first pass and at the end; slacks are the flow's, in ps.

=======  ============================  ============  =====  ==============  ===============
Step     Change                        Overflow      DRC    Setup after     Final setup,
                                                            global route    TNS, hold
=======  ============================  ============  =====  ==============  ===============
0        floorplan as committed        4933 to 6     2230   +14.1           not reached
1        pin columns off the tracks    4440 to 0     19     +31.2           not reached
2        slot twins abut again         5592 to 3     1      +37.6           +51.7, 0, +4.4
3        M6 and M7 adjustment 0.15     4929 to 1     16     +22.3           not reached
4        status RAMs 0.096 um apart    6010 to 42    3      +30.4           not reached
5        4.32 um slot channel          5921 to 9     0      +52.2           +61.0, 0, +1.8
9        status RAMs flush east        5364 to 9     0      +22.0           +30.9, 0, +4.9
=======  ============================  ============  =====  ==============  ===============

Step 3 was rejected because its shorts stopped extraction, and a channel
of 8.64 um stopped detailed placement on tap cells inside the blockage.
Step 9 has no slew, capacitance or fanout violation in the flow's final
report, and utilization of 62.0% with cells and macros.

4 Open
======

Nine M6 tracks still overflow at global route, inside the slot pins'
east edge and at one map pin edge; the detailed router clears them. The
flow's final report gives a setup skew of 226 ps and a hold skew of
144 ps against 80 ps, and the hold margin of 10 ps kept at the clock
tree shrinks to +4.9 ps after extraction, with about 5,000 hold buffers.
