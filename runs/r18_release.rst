.. ==========================================================================
.. r18_release.rst : release run of release 1.7
.. ==========================================================================

=====================================
Run r18: release run of release 1.7
=====================================

1 Run
=====

Run r18 is ``make signoff`` from a clean clone of commit 87f35dc, the
release commit of 1.7, on an empty build folder, with an empty home
folder and only the tool paths and the kit, flow and Python locations in
the environment, on eight threads and without ``--record``. It took 66
minutes in all, the own checks about half of it, most of that in the
two clear sweep proofs, which run to their limit. Its final DEF is byte for
byte that of record run r17.

The clone stood in a folder with no lock folder beside it, so the
sign-off command's lock check had nothing to compare and reads "not
applicable" in r18. The lock check was therefore run alone on a second
clean clone of 87f35dc placed beside the lock (``signoff run
signoff/smolyan_mps-900.toml --only lock``, run r18-lock): 3 of 3
passed. The lock check also passed in r17 and r17b.

2 Result
========

The sign-off run ended with::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS smolyan_mps-900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check and every goal of ``signoff/smolyan_mps-900.toml``
passed in both modes at every corner, and the record check found every
figure equal to the rows that run r17b wrote in ``runs/signoff.csv``:
setup +72.5 ps, hold +4.9 ps, standard-cell power 8.335 mW against the
goal of 8.945 mW. The mutant survivors are 2, 9, 19, 21, 96, 110 and
111, as in r17.

The own checks gave the verdicts and figures of r17, so ``make signoff``
ended with "missed: own checks":

==================  ==============================================  =======
Check               Figure                                          Verdict
==================  ==============================================  =======
scan                16 chains traced and shifted                    pass
Vt share            SLVT 5.02% of 91,329 instances                  pass
utilization         51.87% at the floorplan, window 50% to 54%      pass
clock               core_clk 37.7/301.9 ps, chan_clk 30.0/242.9 ps  pass
reset               no unknown control output                       pass
idle power          1.625 of 11.128 mW, 14.60%                      pass
RC table            11.08% at global route, 11.18% routed           miss
margin table        -2.2 ps from placement, -20.3 ps from the tree  pass
shadow test         171 of 171                                      pass
gate enable         259 of 259                                      pass
spare report        9 of 9                                          pass
throughput sweep    302 of 302 at 1,000                             pass
unit benches        cancel-gap 1, completion-issue 9, second        pass
                    discard 5
block benches       reset-record 24, credit-limits 10               pass
table-sweep         mutant 2 equivalent (756 s), mutant 26          miss
                    undecided at 784 s
closed-window       proved by induction                             pass
==================  ==============================================  =======

The sign-off command signs off release 1.7 at 900 MHz. The block is not
signed off as a whole, since the RC table and the clear sweep proof
miss; both stand in ``signoff/pending``. The RC check now gives the
floor of a per-layer table on these nets as 10.95%, still above 8%.
