.. ==========================================================================
.. m14_m18_power_measures.rst : power measures of release 1.2, run by run
.. ==========================================================================

=============================================================
Runs m14 to m18, f6 and f7: the power measures of release 1.2
=============================================================

1 Runs
======

Each measure of the specification's power plan (section 12.2) was
judged on the final netlist, with the idle power check, the clock
check and ``make power-breakdown``, and the decisive ones with the
sign-off command's power check alone (``--only power``). Every run
built the whole flow from synthesis, on eight threads (m16 to m18) or
four (the others). Runs f6 and f7 used the RTL of run b0.

=====  ===========  ==================================================
Run    Commit       Content
=====  ===========  ==================================================
b0     df26c0c      release 1.1's RTL through release 1.1's flow
m14    e724677      measures 1 to 4: gates per die, per ready list
                    entry, per 16 identifiers and per channel's
                    expiry entries
m15    (dropped)    m14 with unit gates over the two completion units,
                    placed beside the trunk's last buffer
m15b   (dropped)    m14 with the same unit gates left where placement
                    puts them
f6     (dropped)    b0 with ``repair_timing -recover_power`` after the
                    clock tree, keeping 62.5 ps of setup slack
f7     8d3f6f2      b0 with the leaves aiming at a 60 ps slew
m16    e74640d      m14 with unit gates over the completion units, the
                    parent counter and the egress, and the 60 ps aim
m17    d8831a5      m16 with each channel's queue write data held at 0
                    unless the lane is for that channel
m18    5f37a0e      m17 with a gate for each completion table entry
m19    0d1c02e      m18 with the RC table fitted again on m18
m20    f9c56f4      m18's RTL and RC table, with the ECO stage's hold
                    margin of 5 ps on the missed ends only
=====  ===========  ==================================================

2 Figures
=========

The table gives standard-cell power in the idle check's windows, the
flow's worst slacks after routing (setup at the slow corner, hold at
the fast one, from the ECO stage's report) and the core clock's
insertion delay and skew from the clock check.

=====  ========  ========  =======  =======  =======  ==========  =====
Run    Load, mW  Idle, mW  Idle     Setup    Hold     Insertion   Skew
                           share    (ps)     (ps)     (ps)        (ps)
=====  ========  ========  =======  =======  =======  ==========  =====
b0     12.527    1.838     14.67%   +41.3    +7.3     286.9       29.6
m14    11.057    1.861     16.83%   +89.1    +4.2     312.7       34.3
m15    11.300    1.706     15.10%   +28.7    +5.2     327.6       40.2
m15b   11.239    1.673     14.88%   +51.7    +3.2     319.3       41.9
f6     12.529    1.838     14.67%   +41.5    +4.4     286.2       29.3
f7     12.172    1.671     13.73%   +24.7    +6.3     291.0       36.9
m16    10.900    1.520     13.95%   +35.4    +3.5     330.7       36.2
m17    10.636    1.419     13.34%   +69.8    +8.7     331.5       43.5
m18    10.484    1.320     12.59%   +77.6    +1.4     342.1       46.9
m19    10.570    1.496     14.15%   +40.6    +10.4    346.5       48.3
=====  ========  ========  =======  =======  =======  ==========  =====

The sign-off command's power check gave these standard-cell figures
(``power_mw`` less ``macro_power_mw``) against release 1.1's 9.354 mW
(run r11, ``b0_power_baseline.rst``):

=====  ==========  ==========
Run    Cells, mW   Below 1.1
=====  ==========  ==========
b0     9.266       0.9%
m16    8.157       12.8%
m17    8.020       14.3%
m18    7.847       16.1%
m19    7.9515      15.0%
=====  ==========  ==========

3 Cause and reading
===================

Measures 1 to 4 (run m14) took the flops' clock edges in the full-load
window from 8.68 to 5.86 million and full-load power down by 1.47 mW,
as the plan expected. Idle power did not move, so its share rose to
16.8%, over the limit, as the review's case P1 showed.

The unit gates over the two completion units took 0.19 mW off idle
when placement left them at their units (m15b). Placed beside the
trunk's last buffer (m15), they saved less at idle and cost 0.24 mW at
full load, because each unit's branch then ran on its own from the
middle of the block to the east, beside the other's, and was open in
most full-load cycles. The gates stay where placement puts them.

Power recovery after the clock tree (f6) changed no cell. The flow's
repair already sizes every cell for slack and area with the allowed
cells, and RVT, the highest threshold on offer, is 95.8% of the cells.
Only the kit's smallest drives, which the flow does not use, would
have given power, so the measure was dropped. Leakage is 0.6% of the
total.

The 60 ps leaf aim (f7) took 0.36 mW off full load and 0.17 mW off
idle, all in the clock buffers: 1,032 core and 137 channel clock
buffers against 1,267 and 265. The worst setup path of b0 lost 16.6 ps,
4 ps of it in the tree.

With the east unit gates and the leaf aim together (m16), the sign-off
figure was 12.8% below release 1.1, short of the 15% goal. The
breakdown of m16 put 0.49 mW of full-load power into repair buffers on
the lane buses, which carried each descriptor to all eight channel
queues. Holding each channel's copy at 0 unless the lane is for it
(m17) took 0.26 mW off full load and 0.10 mW off idle, and setup rose by
34 ps. That left the sign-off figure at 14.3% below release 1.1. The
completion table's entry gates (m18) took a further 0.15 mW off full
load and brought it to 16.1%, 7.847 mW against the goal of 7.951 mW. Part of each step is noise in the tree: two
builds of one netlist differ by up to 0.06 mW above the gates.

Insertion delay grew with each gate level, from 286.9 ps in b0 to
342.1 ps in m18, against the limit of 350 ps.

Run m19 took the RC table fitted again on m18 into the flow. Its clock
tree above the gates came out with 135 buffers against m18's 92 (26
BUFx12 against 14) and 0.806 mW against 0.670 mW, and its idle power
rose to 1.496 mW. The sign-off run s7 on m19, stopped after its power
check to save the hour of the rest, read 7.9515 mW of standard cells,
0.0005 mW over the goal, and its hold check missed by 0.5 ps at the
fast corner on one endpoint that the flow's own extraction put at
+1.4 ps. The fitted table estimates release 1.2's nets no better than
release 1.0's (the pending list gives the figures), so release 1.2
keeps release 1.0's table, and the ECO stage
now repairs hold to 5 ps at the ends under it. Run m20 is therefore
m18's layout with one cell resized by the ECO stage, +6.1 ps of hold at
the fast corner and no limit violation; its figures are those of the
record run s8 (``s8_signoff.rst``).

4 Not run
=========

No run but b0 had the whole sign-off. The scan, reset, utilization,
RC and margin checks ran on none of these runs; the release run gives
them.
