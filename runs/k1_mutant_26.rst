.. ==========================================================================
.. k1_mutant_26.rst : mutant 26 against the own checks
.. ==========================================================================

=========================================
Run k1: mutant 26 against the own checks
=========================================

1 Run
=====

Mutant 26 survives the locked testbench in the mutant runs of release
1.6 (b3, s17, s18). The sign-off command describes it as::

    rtl/cpl_unit.v:433: u_parent_counter.sweep_addr[4] stuck at 0 in
    'sweep_addr[6:0] == ENTRY_ID', in the logic of
    u_cpl_south.table_group[1].table_entry[6].channel

Run k1 applied ``tests/table_sweep/mutant_26.patch``, which makes that
change in the south unit's entry 14 alone, to a copy of ``rtl/`` and ran
``make gate-enable GATE_ENABLE_RTL=build/mut26rtl`` on commit 1041c81
(four processors, 10 minutes). ``make table-sweep`` ran on commit
35733d0 (one processor, 7 minutes). Both commits hold release 1.6's
RTL.

2 Result
========

The gate enable test fails on the mutant::

    PASS proof.cpl_unit_half0: proof: EQUIVALENT, cpl_unit (HALF=0) equals cpl_unit_open
    FAIL proof.cpl_unit_half1: proof: NOT EQUIVALENT, cpl_unit (HALF=1) differs from cpl_unit_open
    181 passed, 1 failed

The south proof leaves the sweep inputs free, and its difference has
the sweep at address 30 while entry 14 is allocated, so that
``cred_ret_valid`` differs later. Release 1.6's record said that a
mutated copy passes this test. That is not so with this copy of the
mutant, so ``make gate-enable`` catches mutant 26.

``make table-sweep`` gives the reason the locked testbench cannot
catch it. With the parent counter's real clear sweep and the block's
reset synchronizers, and the batch start held low while the sweep runs,
the south unit with the mutant equals ``rtl/``'s::

    PASS table_sweep.proof: equivalent, the miter's output is 0 in every reachable state (410 s)

With the batch start left free (``TABLE_SWEEP_FRONT_END=0``) the proof
fails at frame 65, and a copy that puts the same bit at 0 in the map row
fails at frame 35, so the check is seen to fail.

3 Not checked
=============

That the block starts no batch while the sweep runs rests on the core
reset and the command port's ready, as the interface specification
states in sections 6.8 and 6.10. A proof of it on the whole block did
not finish in 28 minutes and was stopped. The earlier run that found
the mutant passing the gate enable test was not kept, so why it passed
was not found.
