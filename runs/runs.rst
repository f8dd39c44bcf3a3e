.. ==========================================================================
.. runs.rst : table of layout and synthesis runs
.. ==========================================================================

================
Smolyan-MPS runs
================

1 Runs
======

Each run that decided something is listed below with the commit it was
made from. Slack figures are the flow's own estimates at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 3% setup uncertainty, not
sign-off figures. Empty cells mean the run did not reach that stage.

=====  =======  ==============  ========  ========  =========  ========  =====  =============
Run    Commit   Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  =======  ==============  ========  ========  =========  ========  =====  =============
q1     4729ef0  synthesis       --        --        --         --        --     15,576-17,626
f1     4729ef0  detailed route  -52       --        +10        6         667    16,632
p1     24fab5e  clock tree      0         0         --         --        --     16,720
r1     077416d  final report    +31       0         +5         9         0      16,720
r2     6d46f97  sign-off        +31       0         +5         9         0      16,720
r3     e62b89b  sign-off        +123      0         +5         4         0      16,720
r4     b4f73fc  final report    +83       0         +5         7         0      16,720
r5     7bfa857  final report    +116      0         +4         9         0      16,720
r6     b4fa09d  final report    +61       0         -2         6         0      16,772
r7     b4fa09d  final report    +38       0         +7         9         0      16,738
s3     ebfdf17  sign-off        +38       0         +7         9         0      16,738
s4     8995d28  sign-off        +38       0         +7         9         0      16,738
e1     f29ca1c  hand-off views  +38       0         +7         9         0      16,738
s5     6afdd6e  sign-off        +38       0         +7         9         0      16,738
e2     ff49c3b  sign-off        +7        0         +7         --        0      16,750
s6     94bf265  sign-off        +38       0         +7         9         0      16,738
b0     df26c0c  sign-off        +41       0         +7         --        0      16,750
r11    94bf265  power check     +7        0         +7         --        0      16,750
m14    e724677  final report    +89       0         +4         --        0      16,274
f6     47590ce  final report    +42       0         +4         --        0      16,750
f7     8d3f6f2  final report    +25       0         +6         --        0      16,750
m16    e74640d  final report    +35       0         +4         --        0      16,320
m17    d8831a5  final report    +70       0         +9         --        0      16,420
m18    5f37a0e  final report    +78       0         +1         --        0      16,483
m19    0d1c02e  final report    +41       0         +10        --        0      16,483
s7     2604c95  sign-off        +41       0         +10        --        0      16,483
m20    f9c56f4  final report    +78       0         +6         --        0      16,483
s8     f9c56f4  sign-off        +78       0         +6         --        0      16,483
s9     afe51c8  sign-off        +78       0         +6         --        0      16,483
m21d   be3a1ec  final report    +38       0         +4         --        0      16,406
n1     be3a1ec  final report    +38       0         +4         --        0      16,406
n2     c6ada6d  clock tree      --        --        --         --        --     16,406
v2     b04df63  final report    +50       0         +7         --        0      16,406
v3     b04df63  final report    +46       0         +9         --        0      16,406
s10    b04df63  sign-off        +48       0         +6         --        0      16,406
s11    ea5b646  sign-off        +48       0         +6         --        0      16,406
m22a   a04eeba  metal patch     -29       --        +6         --        0      16,406
m22b   a04eeba  metal patch     -32       --        +6         --        0      16,406
m22c   a04eeba  metal patch     +48       0         +6         --        0      16,406
s12    6c147c6  sign-off        +42       0         +6         --        0      16,406
s13    f80dc0c  sign-off        +42       0         +6         --        0      16,406
s14    512c766  sign-off        +42       0         +6         --        0      16,406
g1     492123c  final report    +24       0         +5         --        0      16,455
g2     e84bb8d  final report    +6        0         +6         --        0      16,455
g3     d8306a8  final report    +41       0         +5         --        0      16,455
g4     a0b36fd  final report    +28       0         +5         --        0      17,550
p5     bf4f420  final report    +21       0         +5         --        0      17,550
p6     bf4f420  final report    +37       0         +5         --        0      17,550
p7     bf4f420  final report    +35       0         +5         --        0      17,550
g5     722f231  final report    +30       0         +7         --        0      17,550
s15    722f231  sign-off        +30       0         +7         --        0      17,550
s16    2b65d43  sign-off        +30       0         +7         --        0      17,550
b1     1464eaa  sign-off slack  +41       0         +6         --        0      17,708
b2     --       sign-off slack  +33       0         +3         --        0      17,552
b3     3b0cfef  final report    +49       0         +3         --        0      17,401
b3s2   3b0cfef  final report    +33       0         --         --        0      17,401
b3s3   3b0cfef  final report    +35       0         --         --        0      17,401
s17    a9726b2  sign-off        +55       0         +3         --        0      17,401
s18    afb8eac  sign-off        +55       0         +3         --        0      17,401
s19    7573291  sign-off        +55       0         +3         --        0      17,401
a1     7573291  area breakdown  --        --        --         --        --     17,531
c1     2932c85  final report    +27       0         +5         --        0      16,696
c1s2   2932c85  final report    +28       0         +7         --        0      16,696
c1s3   2932c85  final report    +28       0         +7         --        0      16,696
c2     09198c0  sign-off slack  +72       0         +5         --        0      16,701
c2s2   09198c0  final report    +41       0         +5         --        0      16,701
c2s3   09198c0  final report    +31       0         +5         --        0      16,701
r17    b1bc367  sign-off        +72       0         +5         --        0      16,701
r17b   0b509f7  sign-off        +72       0         +5         --        0      16,701
r18    87f35dc  sign-off        +72       0         +5         --        0      16,701
i12a   bcbff20  final report    -46       --        +6         --        0      16,804
i12b   7f0ec21  final report    +55       0         +6         --        0      16,816
i13    42f09ec  final report    +39       0         +6         --        0      16,984
r19    42f09ec  sign-off        +50       0         +6         --        0      16,984
i14    afab13c  final report    +30       0         +6         --        0      17,322
i15    472e8f7  final report    +27       0         +6         --        0      17,354
r20    4a5fafd  sign-off        +39       0         +6         --        0      17,354
v9s2   4a5fafd  final report    +38       0         --         --        0      17,354
v9s3   4a5fafd  final report    +20       0         --         --        0      17,354
r21    564a594  sign-off        +39       0         +6         --        0      17,354
i16    e803b88  final report    +23       0         +6         --        0      17,382
r22    d16dade  sign-off        +38       0         +5         --        0      17,382
r23    52610f3  sign-off        +38       0         +5         --        0      17,382
=====  =======  ==============  ========  ========  =========  ========  =====  =============

The WNS of f1 is from detailed placement; after the clock tree and its
repair the same run read +22 ps of setup and +10 ps of hold slack. The
WNS of p1 is from detailed placement (worst slack +15.7 ps); at global
placement it read -34.5 ps on one endpoint. Overflow counts global-route
tracks. Areas are the synthesized cell area with the ten macros (3,577 um2)
included, and q1
gives the range over the five queue depths. The records of these runs are
``q1_queue_depth.rst``, ``f1_first_layout.rst``, ``p1_placement.rst``
``r1_routing.rst``, ``s1_signoff.rst`` (the sign-off run on r2),
``r3_clock_outline.rst``, ``s2_signoff.rst`` (the sign-off run on r3),
``r4_r5_rc_table.rst``, ``r6_r7_idle_gating.rst`` and
``s3_signoff.rst`` and ``s4_signoff.rst`` (``make signoff`` from a clean
checkout, whose layout equals that of r7), ``s4_rc_check.rst`` (the RC
table at global route and after routing, on s4) and ``s5_release.rst``
(release 1.0, ``make signoff`` from a clean checkout with the ECO stage,
compared against the record of s4) and ``e2_eco1.rst`` (the functional ECO
of release 1.1 on the released database, with its sign-off run, which
wrote the ECO configuration's rows of ``runs/signoff.csv``). The figures
of e2 are those of the ECO's variant of the flow's final report; its
area is that of the patched netlist, and no global route ran, so its
overflow is empty. Its sign-off slack is +27.2 ps of setup and +3.1 ps
of hold. Run s6 (``s6_release.rst``) is the release run of 1.1, ``make
signoff`` from a clean checkout of 94bf265: its row gives release 1.0's
layout, the same as that of s4 and s5, and its release 1.1 layout is
that of e2, byte for byte. Run e1 built the flow on commit
f29ca1c with the ECO stage and the hand-off constraints of 34e3088 and
7cc9479 not yet committed. Its final DEF equals that of s4, and
``s5_release.rst`` gives it. The sign-off slack of s4 and s5 is +52.6 ps
of setup and +3.6 ps of hold. The WNS and hold
of r1 and later runs are from the flow's final report after extraction. Runs m21a to m21d, n1 and n2 (``m21_clock_gates.rst``) set the clock
gate cells by level and the gates' lead before the tree; n1 is m21d on
eight threads with the same final DEF, and n2 is n1's netlist placed
with seed 2. Run s10 (``s10_signoff.rst``) is the record run of
release 1.3, with the spare cells, and v2 and v3 are its netlist placed
with seeds 2 and 3, on which the margin table is fitted. Its sign-off
slack is +63.4 ps of setup and +2.6 ps of hold. Run s11
(``s11_release.rst``) is the release run of 1.3, ``make signoff`` from a
clean clone of ea5b646, whose final DEF equals that of s10.
Run r6 had the gates of commit b4fa09d without those of the macro clock
pins.

Runs b0 to m19 are the power work of release 1.2. Run b0 is release
1.1's RTL through release 1.1's flow, with its whole sign-off run, and
r11 is release 1.1 rebuilt from 94bf265 with the power check alone
(``b0_power_baseline.rst``); r11's slack figures are those of the ECO
report of e2. Runs m14 to m18, f6 and f7 judge the power measures, and
m19 is m18's RTL with the RC table fitted again on m18
(``m14_m18_power_measures.rst``); its row gives the layout after the ECO
stage's 5 ps hold repair of commit 2604c95, on which the sign-off run
s7 ran and was stopped after its power check. Run m20 is m18's layout
with the ECO stage of commit f9c56f4, and the record run s8
(``s8_signoff.rst``) ran on it: SIGNOFF PASS, +88.2 ps of setup and
+6.1 ps of hold slack at sign-off, 7.847 mW of standard cells. f6 and f7 ran on b0's RTL; f6 is
commit 47590ce with the power recovery step, which was not committed.
The hold figures of these runs are the flow's at the fast corner, and
their overflow was not read.
Run s9 (``s9_release.rst``) is the release run of 1.2, ``make
signoff`` from a clean checkout of afe51c8: its final DEF is that of
m20 and s8, byte for byte, and its record check found every figure
equal to s8's.

Runs m22a to m22c are the three mappings of release 1.4's ingress
logic onto the spares, on a copy of s11's final database
(``m22_metal_change.rst``); m22a and m22b ran from uncommitted versions
of ``eco/eco2/spares.txt`` before commit a04eeba, which holds m22c's.
Their WNS is the worst setup path through the new logic, and their
hold the flow's worst at the fast corner. Run s12 (``s12_signoff.rst``)
is the record run of release 1.4 on m22c's layout: SIGNOFF PASS for
``signoff/smolyan_mps-eco2.toml``, +60.0 ps of setup and +1.5 ps of
hold slack at sign-off, 7.754 mW of standard cells, no cell added,
removed, resized or moved. Run s13 (``s13_release.rst``), the first
release run of release 1.4, failed its size, equivalence and gate-level
checks because no stage built the patched RTL's netlist, which commit
f32380f mends. Run s14 (``s14_release.rst``) is the release run of 1.4,
``make signoff`` from a clean clone of 512c766: SIGNOFF PASS with the
lock, its record equal to s12's rows, and every layout file byte for
byte that of s12.

Runs g1 to g3 are the first layouts of the 900 MHz grade, at 1.111 ns
and 2.222 ns, with release 1.4's function folded into ``rtl/``
(``g1_first_layouts.rst``). g1 kept release 1.3's gate lead on the
gated registers; g2 kept the lead at the gates, and its final
constraints still held the gates' output latencies, so its sign-off run
missed setup by 257.7 ps on the command port; g3, with the clock tree
stage clearing those latencies (commit d8306a8), read +52.0 ps of
setup and +2.6 ps of hold slack at sign-off, slack and electrical
checks only.

Run t1 (``t1_throughput.rst``) timed the queue refill loop in the
simulator, entry by entry, and chose queues six deep. Run g4 is the
first layout with them (commit a0b36fd, with the RC table fitted on g3):
slack passed at sign-off (+37.3 ps of setup, +6.0 ps of hold) and the
standard cells drew 9.238 mW against the goal of 8.945 mW. Runs p5 to p7
tried three flow measures against that on release 1.0's RC table, with
the settings on make's command line (``g4_power.rst``).

Run g5 is the release build of 1.5 on the flow of commit 722f231
(release 1.0's RC table, no flow measure), and s15 (``s15_signoff.rst``)
its record run: SIGNOFF OPEN for ``signoff/smolyan_mps-900.toml`` on the
power goal alone (9.137 mW against 8.945 mW), +42.9 ps of setup and
+6.7 ps of hold slack at sign-off, and nine of the twelve own checks
passing (utilization, RC table and the margin table's placement figure
missed).

Run s16 (``s16_release.rst``) is the release run of 1.5, ``make
signoff`` from a clean clone of 2b65d43: SIGNOFF OPEN on the power goal
alone with the lock, its record equal to s15's rows, its layout byte
for byte that of s15, and the same own check verdicts.


Release 1.6 gives the completion units two-entry input buffers
(``w1_power_breakdown.rst`` gives the power breakdown and the two data
pin measures). Build b1 (the buffers alone) read +40.6 ps of setup and
9.295 mW at sign-off, slack, electrical and power checks only; b2 (with
high-effort synthesis, the queue entry and window engine data pin
measures and the unstored queue bits, not committed) read +33.5 ps and 8.614 mW, and
failed the shadow test after a core reset on the window engine measure.
Build b3 drops that measure, and b3s2 and b3s3 are its seeds 2 and 3,
on which the margin table is fitted. Run s17 (``s17_signoff.rst``) is
b3's record run: every check and goal passes (+54.8 ps setup, +2.7 ps
hold, 8.727 mW against 8.945 mW), and the run fails only on the power
goal's pending row, which no longer covers a miss and was removed. Of
the own checks, the starting utilization (54.30%) and the RC table
(11.46%) miss.

Run s18 (``s18_release.rst``) is the release run of 1.6, ``make
signoff`` from a clean clone of afb8eac on an empty build folder:
SIGNOFF PASS with the lock, its record equal to s17's rows, and the same
own check verdicts (utilization and RC table missed).

Run w3 (``w3_power_seeds.rst``) ran the power check alone on b3s2 and
b3s3, built again from the release netlist: 8.901 and 8.793 mW against
the goal of 8.945 mW and the aim of 8.85 mW, with the spread in the
clock network's power.

Run k1 (``k1_mutant_26.rst``) applied mutant 26 to a copy of the RTL:
``make gate-enable`` fails on it (south unit proof not equivalent), and
``make table-sweep`` proves that it cannot change the south unit's
outputs while no batch starts during the clear sweep.

Run k2 (``k2_mutant_94.rst``) is ``make closed-window``: mutant 94 is
proved equivalent, by induction from reset with every input free.

Run s19 (``s19_signoff.rst``) is ``make signoff`` from a clean clone of
7573291, release 1.6 with the two proofs among the own checks: SIGNOFF
PASS, the layout byte for byte s18's, and both proofs passed.

Run a1 (``a1_area_breakdown.rst``) is ``make area-breakdown`` on the
build of s19, nothing rebuilt: the cell area of release 1.6 by unit,
register bank and class, counted as the utilization check counts
(15,831.6 um2 of cells at synthesis, 15,848.9 um2 at the floorplan and
16,521.9 um2 after placement's repairs), with 969.5 um2 of cells that
serve only the registers' feedback, 76 constant and 57 twin registers.
Its area is the synthesized area with the macros, as the note above
defines the column. The 17,401 um2 in the row of s19 equals the
standard cell area of its final layout with the spare cells
(17,401.2 um2), not that of its netlist.

Run a2 (``a2_area_measures.rst``) gives release 1.7's area measures,
each with its estimate and its area at synthesis, at the floorplan and
after placement's repairs, built on four threads as runs rc, rp and rc2.
Builds c1 (every measure) and c2 (with the batch table's allocation
gate kept behind the sweep, the release netlist) and their placement
seeds 2 and 3 were made on eight threads as the release is made. c2
starts at 51.87% utilization against release 1.6's 54.30%, and the
sign-off power check reads 8.335, 8.422 and 8.447 mW on c2 and its
seeds. The sign-off slack and electrical checks passed on c1 and c2;
the row of c2 gives the sign-off figures, the rows of c1 and the seeds
the flow's. Their area is the synthesized area with the macros.

Run r17 (``r17_signoff.rst``) is release 1.7's record run, ``make
signoff RUN=r17 SIGNOFF_FLAGS=--record``, whose final DEF is byte for
byte c2's. It failed only the structure check, on 60 constant sub-op
outputs that the configuration did not list. Run r17b is the whole
sign-off again on the same build, with them listed and ``--record``.

Run r18 (``r18_release.rst``) is the release run of 1.7, ``make
signoff`` from a clean clone of 87f35dc on an empty build folder:
SIGNOFF PASS with its record equal to r17b's rows and its final DEF
byte for byte r17's. Its clone had no lock folder beside it, so the
lock check was run alone on a second clean clone (3 of 3 passed). The
own checks gave r17's verdicts (RC table and clear sweep proof missed).

Builds i12 and i13 (``r19_signoff.rst``) judged release 1.8's RTL: in
i12a the abort scan's next identifier was a chain of 128 multiplexers
and missed setup by 45.8 ps, and i12b, with a tree of pairs, met it by
55.2 ps. Build i13 added the query path and the completion port's
order. Run r19 is release 1.8's record run, ``make signoff RUN=r19
SIGNOFF_FLAGS=--record``, whose final DEF is byte for byte i13's. It
failed only the mutant bar of the locked testbench (23 of 30), listed
in ``signoff/pending`` with each survivor's catching own check.

Builds i14 and i15 (``r20_signoff.rst``) judged release 1.9's RTL: i14
the read queues, the banks' reads first, forwarding from the status
queues and the twelve-entry tracker, i15 the four-entry lookup queue as
well. Run r20 is release 1.9's record and release run, ``make signoff
RUN=r20 SIGNOFF_FLAGS=--record`` from a clean clone, fast-forwarded to
commit 1a1367c (tests only) before its own checks; its final DEF is
byte for byte i15's. It ended SIGNOFF PASS, and its own checks missed
the RC table, the clear sweep proof and, with release 1.7's table, the
margin table. Builds v9s2 and v9s3, placement seeds 2 and 3 of the same
netlist, fit the margin table of commit 912f7c9, with which r20's
margin check passes. The WNS of v9s2 and v9s3 is the routed WNS that
the margin check measures; their hold was not read.

Run r21 (``r20_signoff.rst``, section 5) is ``make signoff`` from a
clean clone of 564a594, with the refitted margin table. Its final DEF
is r20's. The sign-off command was killed for memory five minutes in;
the own checks missed only the RC table and the clear sweep proof, and
the sign-off command, run again alone with ``-j 8``, ended SIGNOFF PASS
with its record equal to r20's.

Build i16 (``r23_signoff.rst``) judged release 1.10's RTL, in which
stage 1 of the completion unit no longer waits for a map write. Runs
r22 and r23 are ``make signoff`` from clean clones of commits d16dade
and 52610f3 on empty build folders, with the same final DEF as i16.
Both ended SIGNOFF PASS. r22's own checks missed the RC table, the
clear sweep proof and the scan shift check, whose fault r23's commit
mends; r23 is release 1.10's record run (section 4 of its record).

Run k3 (``k3_cross_read_pop.rst``) is ``.ci/run`` from fresh clones of
commit 781a2bf, which runs ``make cross-read-wait`` in CI: it passed in
18 minutes 42 seconds, and a clone with the read queue toward the bank
across popped without its grant passed the five sign-off checks and
failed CI at the new test (11 passed, 24 failed).
