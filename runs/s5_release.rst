.. ==========================================================================
.. s5_release.rst : release run, make signoff from a clean checkout
.. ==========================================================================

===================================================================
Run s5: release 1.0, make signoff from a clean checkout of 6afdd6e
===================================================================

1 Run
=====

``make signoff`` ran on eight threads in a fresh clone of commit
6afdd6e, with an empty home folder and an empty build folder of its
own, from 03:41 to 04:59, without ``--record``. Synthesis and the layout
stages to the final DEF took 5 minutes and the hand-off views 2 more.
The sign-off command took 64 minutes, and its last timing checks
(exceptions, constrained, clocks and sdc) ended at 3,856 to 3,862 s. The
own checks took 6 minutes, and the whole run 77.7 minutes.

The commit holds the ECO stage, the hand-off constraints of each mode as
signed off, the locked outline goal in the limits file, the floorplan
picture, the corrected specification, the RC check at global route and
on routed lengths, and the flow and hand-off documents. Its RTL and
testbench are those of run s4. Synthesis gave the same netlist as run
s4, and the final DEF is the same file byte for byte, so the record
check compared the run against ``runs/signoff.csv`` of run s4 and every
figure matched.

2 Sign-off
==========

The lines below are the command's.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 102 s
    PASS  size         2 of 2 items passed, 118 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  structure    6 of 6 items passed, 153 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  bench        14 of 14 items passed, 212 s
    PASS  macros       11 of 11 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 650 s
    PASS  crossings    10 of 10 items passed, 690 s
    PASS  equiv        6 of 6 items passed, 701 s
    PASS  parasitics   3 of 3 items passed, 904 s
    PASS  electrical   13 of 13 items passed, 904 s
    PASS  slack        42 of 42 items passed, 947 s
    PASS  corners      11 of 11 items passed, 954 s
    PASS  gatesim      20 of 20 items passed, 1085 s
    PASS  lvs          7 of 7 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1930 s
    PASS  rtl          7 of 7 items passed, 2021 s
    PASS  power        4 of 4 items passed, 2026 s
    PASS  routing      5 of 5 items passed, 2132 s
    PASS  ir           2 of 2 items passed, 2334 s
    PASS  exceptions   3 of 3 items passed, 3856 s
    PASS  constrained  19 of 19 items passed, 3858 s
    PASS  clocks       16 of 16 items passed, 3858 s
    PASS  sdc          21 of 21 items passed, 3862 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS smolyan_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check read every figure of ``runs/signoff.csv`` again, among
them setup slack 0.052586 ns, hold slack 0.003611 ns, power 39.142 mW,
84,769 synthesized cells, 792,942 um of wire and a die of 37,788 um2,
each equal to the recorded value. The goals check includes the locked
outline goal (``die_area_um2`` from 37,780 to 37,800 um2).

The worst setup and hold path of each mode, from the command's slack
report, is given below. Paths that start or end at a macro rest on its
typical-only view, but none of these does.

=====  ======  ======  =========  ====================================================================
Mode   Check   Corner  Slack      Path
=====  ======  ======  =========  ====================================================================
func   setup   SS      +52.6 ps   ``u_window_engine.expire_valid[12]`` to
                                  ``u_dispatcher.channel[3].head_size_held[1]``
func   hold    FF      +3.6 ps    ``cmd_data[46]`` to ``u_cmd_ingress.head_data[46]``
shift  setup   SS      +867.9 ps  ``g_channel[6].u_chan_queue.store[1].word[26]`` to
                                  ``g_channel[6].u_chan_queue.sub_data[26]``
shift  hold    FF      +3.6 ps    ``cmd_data[46]`` to ``u_cmd_ingress.head_data[46]``
=====  ======  ======  =========  ====================================================================

The hold path is the same in both modes, because shift mode times the
command port with the same budgets. The worst output hold is +49.7 ps at
FF, from ``u_cmd_ingress.head_data[40]`` to ``scan_out[10]``.

3 ECO stage
===========

The ECO stage's report is given below. It found no miss, changed
nothing and passed the routed database on unchanged, so the layout is
that of run s4.

::

    database: 5_3_fillcell.odb
    parasitics: extracted with rcx_patterns.rules, read for corners slow fast
    margins: setup 0 ps, hold 0 ps
    before slow  worst setup slack     38.0 ps, worst hold slack     16.3 ps
    before fast  worst setup slack    369.3 ps, worst hold slack      6.8 ps
    before slew, capacitance and fanout violations: 0, 0, 0
    changes: none, nothing to repair
    router violations: 0 (routing stage)
    result: 5_route.odb, a copy of the routed database

The stage's own timing reads 14.6 ps less setup slack than the sign-off
command and 3.2 ps more hold slack at FF. Its repair path was tried on
the routed database of run s4 with margins of 45 ps for setup and 10 ps
for hold given by hand. It added 2,039 cells, resized 1,200, routed
6,298 nets again with no router violation, and ended at +45.6 ps and
+11.7 ps. With a rules file that does not exist, the stage stopped with
an error and wrote no report.

4 Own checks
============

``make own-checks`` then ran on the same build, with the results below.

==================  ========  ===============================================================
Check               Verdict   Figure
==================  ========  ===============================================================
check-scan          pass      16 chains of 1,344 to 1,489 flops shifted, no wrong bit
check-vt            pass      SLVT 3.03% of 100,806 instances
check-util          pass      51.72% at the floorplan
check-clock         pass      skew 35.6 and 19.2 ps, insertion 278.5 and 258.7 ps
check-reset-x       pass      0 unknown samples of 18 control outputs, 1,541 samples
check-idle-power    pass      13.74% (1.746 against 12.707 mW)
check-rc            fail      global-route estimate 11.89%, table on routed lengths 11.75%,
                              against 8% (kit table 14.34%)
check-margins       pass      placement off by -23.2 ps, post-CTS by +7.8 ps
==================  ========  ===============================================================

``make signoff`` therefore ended with "missed: own checks". The RC miss
stands in ``signoff/pending``. The check's lines on what limits the
table were those of *Run s4: RC table at global route and after
routing*: the best of three fits is 10.55%, the floor of a per-layer
table is 11.67%, and nets under 2 um hold 56.6% of the nets over 8%.

5 Hand-off views
================

``make signoff`` built the hand-off views first. They are listed below
with their sizes in bytes. The functional SDC sets one case analysis,
``set_case_analysis 0 [get_ports {scan_en}]``, and the shift SDC sets
none, since shift mode times ``scan_en`` as an input against both
clocks. Both files were the same as those of run e1.

==========================  ============
File                        Bytes
==========================  ============
``smolyan_mps.gds``         142,562,040
``smolyan_mps.lef``         260,766
``smolyan_mps_slow.lib``    4,281,554
``smolyan_mps_fast.lib``    4,223,762
``smolyan_mps.v``           13,919,426
``smolyan_mps.spef``        131,358,897
``smolyan_mps_func.sdc``    1,637,691
``smolyan_mps_shift.sdc``   12,786,221
==========================  ============

6 Not run
=========

Run e1 built the flow alone, from synthesis to the hand-off views, with
the ECO stage and the hand-off constraints before they were committed
(34e3088 and 7cc9479). It gave the same final DEF, netlist and SPEF as
run s4 and the same ECO report as run s5. ``make ci`` was not part of
this run.
