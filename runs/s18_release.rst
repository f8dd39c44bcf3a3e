.. ==========================================================================
.. s18_release.rst : release run of release 1.6
.. ==========================================================================

=====================================
Run s18: release run of release 1.6
=====================================

1 Run
=====

Run s18 is ``make signoff`` from a clean clone of commit afb8eac, the
release commit of 1.6, on an empty build folder, with an empty home
folder and only the tool paths and the kit, flow and Python locations in
the environment, on eight threads and without ``--record``. The whole
run took 45 minutes: synthesis and the layout flow about 3 minutes, the
hand-off views under a minute, the sign-off run 32 minutes and the own
checks 10 minutes, with two simulation jobs of up to three threads each
beside it.

2 Result
========

The sign-off run ended with::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS smolyan_mps-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check and every goal of ``signoff/smolyan_mps-900.toml`` passed in
both modes at every corner with the lock, and the record check found
every figure equal to the rows that the record run s17 wrote in
``runs/signoff.csv``: setup +54.8 ps, hold +2.7 ps, standard-cell power
8.727 mW against the goal of 8.945 mW. The mutant survivors are 19, 21,
26 and 94, as in s17.

The own checks gave the same verdicts and figures as in s17, so ``make
signoff`` ended with "missed: own checks":

==================  ==============================================  =======
Check               Figure                                          Verdict
==================  ==============================================  =======
scan                16 chains traced and shifted                    pass
Vt share            SLVT 3.77% of 101,938 instances                 pass
utilization         54.30% at the floorplan, window 50% to 54%      miss
clock               core_clk 38.0/303.8 ps, chan_clk 31.7/244.1 ps  pass
reset               no unknown control output                       pass
idle power          1.501 of 11.657 mW, 12.87%                      pass
RC table            11.46% at global route, 11.41% routed           miss
margin table        -1.3 ps from placement, -22.6 ps from the tree  pass
shadow test         171 of 171                                      pass
gate enable         182 of 182                                      pass
spare report        9 of 9                                          pass
throughput sweep    302 of 302 at 1,000                             pass
unit benches        cancel-gap 1, completion-issue 9, second        pass
                    discard 5
==================  ==============================================  =======

The sign-off command signs off release 1.6 at 900 MHz. The block is not
signed off as a whole, since the starting utilization and the RC table
miss, both listed in ``signoff/pending``.

3 Not checked
=============

The final DEF and netlist were not compared byte for byte with those of
s17, whose build folder was not kept. The equal figures of the record
check and of every own check are the evidence that the two layouts
match. CI did not run beside this run.
