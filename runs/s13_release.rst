.. ==========================================================================
.. s13_release.rst : failed release run of release 1.4
.. ==========================================================================

===============================================
Run s13: a failed release run of release 1.4
===============================================

1 Run
=====

Run s13 was ``make signoff`` from a clean clone of commit f80dc0c, on an
empty build folder, with an empty home folder and without ``--record``,
on eight threads. A first start on an earlier commit was stopped after
four minutes, before any check had decided, so that the testbench
commit's message could list the one outcome of release 1.3's testbench
that the change alters; the trees of the two commits were the same.

The flow rebuilt release 1.3's database in under seven minutes, with
the final DEF of s11 byte for byte (``f6c0c610...``), and the change on
it with the final DEF of s12 byte for byte (``6467ce7d...``).

2 Result
========

The sign-off run ended with::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/smolyan_mps/eco2/synth.v
    ERROR equiv        0 of 1 items passed, 53 s
    ERROR gatesim      12 of 13 items passed, 785 s
    FAIL  record       25 of 26 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL smolyan_mps-eco2 (not signed off): 26 passed; failed: gatesim, size, equiv, record

Every other check passed, the frozen check and the goals included. The
reference netlist of the equivalence proof, the synthesized patched
RTL, was missing: a metal-only layout takes nothing from it, so no
stage that ``make signoff`` built depended on it. The build of run s12
had it because ``make eco-synth`` was run there by hand. Commit
f32380f makes the sign-off targets depend on it. The run was stopped
during its own checks, and the next release run starts again from a
clean clone.
