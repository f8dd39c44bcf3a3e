.. ==========================================================================
.. r19_signoff.rst : port faults of 1.7 and record run of 1.8
.. ==========================================================================

========================================
Builds i12 and i13, record run r19 (1.8)
========================================

1 Runs
======

Release 1.8 mends four faults of release 1.7 that are seen at the
ports (*Smolyan-MPS interface specification*, sections 5.4, 6.5, 6.8
and 6.9). Builds i12 and i13 are layouts made to judge the RTL changes
(``make build/RUN/final.def``, eight threads). Run r19 is ``make signoff
RUN=r19 SIGNOFF_FLAGS=--record`` on commit 42f09ec, release 1.8's RTL
and flow, from an empty run folder on eight threads. Its final DEF is
byte for byte that of build i13. The sign-off command took 67 minutes,
of which the audit of the shift mode's constraints took most, while
simulations ran beside it.

2 Builds i12 and i13
====================

Build i12 carried the channel handshake and reset changes. With the
abort scan's next identifier written as a loop over 128 identifiers,
synthesis made a chain of 128 multiplexers, and the ECO stage ended at
-45.8 ps::

    Startpoint: u_cpl_north.hold_state[0]$_SDFFE_PP0P_
    Endpoint: u_cpl_north.scan_id[0]$_SDFFE_PP0P_
    ...  _117861_/Y (OA331x1_ASAP7_75t_SL) ... (41 cells in a row)
                                     -45.84   slack (VIOLATED)

The loop was rewritten as a tree of pairs, seven multiplexers deep, and
the same build ended at +55.2 ps of setup and +5.5 ps of hold with
nothing to repair. Build i13 added the query path and the completion
port's order and ended at +39.3 ps and +5.5 ps. The table gives the
synthesized figures against release 1.7.

========================  ===============  ===============  ===============
Figure                    release 1.7      i12 (tree)       i13, r19
========================  ===============  ===============  ===============
cells, synthesis          76,420           77,327           78,546
area with macros, um2     16,701           16,816           16,984
starting utilization      51.87%           --               52.70%
setup, flow after ECO     +72.5 ps         +55.2 ps         +39.3 ps
========================  ===============  ===============  ===============

3 Sign-off result
=================

Run r19 ended with::

    FAIL  mutants      1 of 2 items passed, 2198 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL smolyan_mps-900 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed in both modes at every corner, with the lock,
the crossings with the new reset synchronizers and every goal. The
changed RTL changes the draw of mutants. Three of the survivors are
new: 19 and 25 in the abort scan, and 1 in an ingress error buffer
gate. The locked testbench cannot take new runs, so the bar is missed
and stands in ``signoff/pending`` with each survivor and the own check
that catches it with the mutation applied to a copy of the RTL. Three
own tests were written for survivors that no own check caught:
``make error-backlog`` (mutant 1), ``make abort-scan`` (19 and 25) and
``make cancel-gap`` on every channel number (110).

===============================  ======================  ======================
Figure                           r17 (release 1.7)       r19 (release 1.8)
===============================  ======================  ======================
setup slack, SS                  +72.5 ps                +50.3 ps
hold slack, FF                   +4.9 ps                 +5.6 ps
standard-cell power, TT          8.335 mW                8.590 mW
static IR drop                   0.53%                   0.54%
lines, branches covered          99.9%, 98.7%            99.4%, 98.3%
mutants, all and control         26 of 30, 17 of 20      23 of 30, 18 of 20
registers                        25,158                  25,432
===============================  ======================  ======================

4 Own checks
============

The own checks ran on r19's layout after the sign-off command. Each
is listed with its result.

=====================  ===============================================
Check                  Result in r19
=====================  ===============================================
check-scan             16 of 16 chains shift
check-vt               SLVT share passes
check-util             52.70% at the floorplan, window 50 to 54%;
                       54.56% after placement
check-clock            skew 34.2 and 17.0 ps, insertion 297.5 and
                       236.9 ps (core_clk and chan_clk)
check-reset-x          7 of 7
check-idle-power       14.51% (1.657 of 11.418 mW), limit 15%
check-rc               miss: 11.16% at global route, 11.02% on the
                       routed lengths, limit 8%; best per-layer fit
                       10.78%
check-margins          -2.6 ps from placement, +4.1 ps post-CTS
gate-shadow            171 of 171
gate-enable            259 of 259
spare-report           9 of 9
throughput-sweep       302 of 302
cancel-gap             8 of 8 (one queue of each channel number)
completion-issue       9 of 9
second-discard         5 of 5
reset-record           24 of 24
table-sweep            miss: mutant 26 equivalent in 784 s, mutant 2
                       undecided at 787 s
closed-window          3 of 3
credit-limits          10 of 10
query-rate             9 of 9
error-word-rate        6 of 6
core-reset-edge        130 of 130
reset-hold             78 of 78
=====================  ===============================================

``make signoff`` ended with ``missed: sign-off run,own checks``. The
new tests ``make error-backlog`` (37 of 37) and ``make abort-scan`` (18
of 18) were committed while r19's own checks ran and were run on the
same RTL beside them, with ``make cancel-gap`` in its new form.
Not run for release 1.8: a release run from a clean clone, power on
other placement seeds, and a fit of the RC table.
