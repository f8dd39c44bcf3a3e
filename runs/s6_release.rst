.. ==========================================================================
.. s6_release.rst : release run of 1.1, make signoff from a clean checkout
.. ==========================================================================

=====================================================================
Run s6: release 1.1, make signoff from a clean checkout of 94bf265
=====================================================================

1 Run
=====

``make signoff`` ran on eight threads in a fresh clone of commit
94bf265, with an empty home folder and an empty build folder of its
own, from 10:50 to 13:10, without ``--record``: 139.8 minutes. In order:
synthesis and the layout stages of release 1.0 to its final DEF, the
ECO stages of release 1.1 to its final DEF, and the hand-off views of
both (12 minutes together); the sign-off run of ``smolyan_mps`` (56
minutes, its last timing checks ending at 3,360 to 3,366 s) and the own
checks on release 1.0 (6 minutes); then the sign-off run of
``smolyan_mps-eco1`` (61 minutes, 3,634 to 3,639 s) and the own checks
that judge a layout on release 1.1 (4 minutes).

Synthesis gave the netlist of run s4, and the final DEF of release 1.0
is that of runs s4 and s5 byte for byte (SHA-256 e1b71e9f11022f8a...).
The ECO's final DEF is that of run e2 byte for byte (9a8953e677890d50...),
and its report is that of run e2 line for line. The release 1.0 ECO
stage of the routed database found nothing to repair and copied it, as
in run s5. Both record checks compared the run against
``runs/signoff.csv``: the base configuration's 26 figures against the
rows of run s4, the ECO configuration's against the rows of run e2.

2 Sign-off of release 1.0 (``smolyan_mps``)
===========================================

The lines below are the command's.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 82 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  structure    6 of 6 items passed, 126 s
    PASS  design       14 of 14 items passed, 131 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  bench        15 of 15 items passed, 199 s
    PASS  macros       11 of 11 items passed, 254 s
    PASS  crossings    10 of 10 items passed, 570 s
    PASS  equiv        6 of 6 items passed, 587 s
    PASS  coverage     3 of 3 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 717 s
    PASS  parasitics   3 of 3 items passed, 807 s
    PASS  electrical   13 of 13 items passed, 808 s
    PASS  slack        42 of 42 items passed, 842 s
    PASS  corners      11 of 11 items passed, 849 s
    PASS  gatesim      22 of 22 items passed, 918 s
    PASS  lvs          7 of 7 items passed, 1072 s
    PASS  power        4 of 4 items passed, 1749 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  rtl          7 of 7 items passed, 1821 s
    PASS  ir           2 of 2 items passed, 2004 s
    PASS  routing      5 of 5 items passed, 2056 s
    PASS  exceptions   3 of 3 items passed, 3360 s
    PASS  constrained  19 of 19 items passed, 3362 s
    PASS  clocks       16 of 16 items passed, 3362 s
    PASS  sdc          21 of 21 items passed, 3366 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS smolyan_mps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run s5, the bench check has 15 items and gatesim 22, one and two
more, for the run ``beyond_size``. With it, the mutant check caught 28 of
30 mutants (27 in run s5) and 20 of 20 in control logic; its two
survivors are those that the verification plan, section 6, shows to be
equivalent. Coverage is 99.9% of lines (955 of 956) and 98.7% of
branches (464 of 470). The static drop is 0.43% on VDD and 0.41% on VSS.

3 Sign-off of release 1.1 (``smolyan_mps-eco1``)
================================================

The lines below are the command's.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 157 s
    PASS  size         2 of 2 items passed, 159 s
    PASS  design       14 of 14 items passed, 164 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  structure    6 of 6 items passed, 204 s
    PASS  bench        16 of 16 items passed, 254 s
    PASS  macros       11 of 11 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 725 s
    PASS  coverage     3 of 3 items passed, 740 s
    PASS  parasitics   3 of 3 items passed, 874 s
    PASS  electrical   13 of 13 items passed, 875 s
    PASS  crossings    10 of 10 items passed, 892 s
    PASS  slack        42 of 42 items passed, 927 s
    PASS  corners      11 of 11 items passed, 940 s
    PASS  equiv        6 of 6 items passed, 969 s
    PASS  frozen       7 of 7 items passed, 1146 s
            note: placement: frozen.except allows 147 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  gatesim      24 of 24 items passed, 1231 s
    PASS  lvs          7 of 7 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 1970 s
    PASS  power        4 of 4 items passed, 1975 s
    PASS  rtl          7 of 7 items passed, 2141 s
    PASS  routing      5 of 5 items passed, 2217 s
    PASS  ir           2 of 2 items passed, 2259 s
    PASS  exceptions   3 of 3 items passed, 3634 s
    PASS  clocks       16 of 16 items passed, 3636 s
    PASS  constrained  19 of 19 items passed, 3636 s
    PASS  sdc          21 of 21 items passed, 3639 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS smolyan_mps-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's figures: 555 cells added, 147 removed, 0 resized, 0
moved and 1,277 nets routed again, each within the ECO's goals (684,
760, 0 and 1,629). The mutant check caught 28 of 30 and 20 of 20 on the
patched RTL and bench, coverage is 99.9% of lines and 98.7% of branches,
and the static drop is 0.52% on VDD and 0.41% on VSS.

4 Worst paths
=============

The worst setup and hold path of each mode, from the command's slack
reports. Paths that start or end at a macro rest on its typical-only
view, but none of these does.

=======  =====  ======  ======  =========  ==============================================================
Release  Mode   Check   Corner  Slack      Path
=======  =====  ======  ======  =========  ==============================================================
1.0      func   setup   SS      +52.6 ps   ``u_window_engine.expire_valid[12]`` to
                                           ``u_dispatcher.channel[3].head_size_held[1]``
1.0      func   hold    FF      +3.6 ps    ``cmd_data[46]`` to ``u_cmd_ingress.head_data[46]``
1.0      shift  setup   SS      +867.9 ps  ``g_channel[6].u_chan_queue.store[1].word[26]`` to
                                           ``g_channel[6].u_chan_queue.sub_data[26]``
1.0      shift  hold    FF      +3.6 ps    ``cmd_data[46]`` to ``u_cmd_ingress.head_data[46]``
1.1      func   setup   SS      +27.2 ps   ``cmd_data[9]`` to ``u_cmd_ingress.ready_held``
1.1      func   hold    FF      +3.1 ps    ``cmd_data[12]`` to ``u_cmd_ingress.head_data[12]``
1.1      shift  setup   SS      +868.5 ps  ``g_channel[6].u_chan_queue.store[1].word[26]`` to
                                           ``g_channel[6].u_chan_queue.sub_data[26]``
1.1      shift  hold    FF      +3.1 ps    ``cmd_data[12]`` to ``u_cmd_ingress.head_data[12]``
=======  =====  ======  ======  =========  ==============================================================

5 Own checks
============

``make own-checks`` ran on release 1.0 and ``make eco-own-checks`` on
release 1.1, in the same build, with the results below. The RC and
margin tables are the flow's; they are judged on release 1.0 and were
not fitted or judged again on the ECO.

==================  ================================  ================================
Check               Release 1.0                       Release 1.1
==================  ================================  ================================
check-scan          pass: 16 chains of 1,344 to       pass: 16 chains of 1,344 to
                    1,489 flops, no wrong bit         1,491 flops, no wrong bit
check-vt            pass: SLVT 3.03% of 100,806       pass: SLVT 3.08% of 101,214
check-util          pass: 51.72% at the floorplan     pass: 51.72% at the floorplan,
                                                      55.73% after the ECO
check-clock         pass: skew 35.6 and 19.2 ps,      pass: skew 35.7 and 19.3 ps,
                    insertion 278.5 and 258.7 ps      insertion 279.4 and 259.1 ps
check-reset-x       pass: 0 unknown of 1,541 samples  pass: 0 unknown of 1,541 samples
check-idle-power    pass: 13.74% (1.7457 against      pass: 13.84% (1.7619 against
                    12.7070 mW)                       12.7328 mW)
check-rc            fail: 11.89% and 11.75% against   not run (the flow's table)
                    8% (kit table 14.34%)
check-margins       pass: placement off by -23.2 ps,  not run (the flow's table)
                    post-CTS by +7.8 ps
==================  ================================  ================================

``make signoff`` therefore ended with "missed: own checks" and exit
status 2, for the RC table alone, which stands in ``signoff/pending``.

6 Hand-off views
================

``make signoff`` built the hand-off views of both releases, with the
sizes in bytes below. Release 1.0's are those of run s5, byte count for
byte count. Release 1.1's LEF is the same file as 1.0's, since the ECO
kept the outline, pins and pin order; its functional SDC sets the same
one case analysis, ``set_case_analysis 0 [get_ports {scan_en}]``.

==========================  ============  ============
File                        Release 1.0   Release 1.1
==========================  ============  ============
``smolyan_mps.gds``         142,562,040   143,599,098
``smolyan_mps.lef``         260,766       260,766
``smolyan_mps_slow.lib``    4,281,554     4,281,832
``smolyan_mps_fast.lib``    4,223,762     4,224,234
``smolyan_mps.v``           13,919,426    13,978,417
``smolyan_mps.spef``        131,358,897   132,699,247
``smolyan_mps_func.sdc``    1,637,691     1,633,131
``smolyan_mps_shift.sdc``   12,786,221    12,782,913
==========================  ============  ============

7 Not run
=========

``make ci`` was not part of this run. After it, ``.ci/run`` ran from a
fresh clone of the release commit 94bf265 with an empty home folder and
passed in 14 minutes 24 seconds, the ECO configuration's lock, design
and bench checks among its steps (and in 18 minutes 44 seconds on
commit e034c1b, before the run). The
layout picture was not drawn again, since release 1.0's layout is
unchanged.
