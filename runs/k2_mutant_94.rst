.. ==========================================================================
.. k2_mutant_94.rst : mutant 94 proved equivalent
.. ==========================================================================

===================================
Run k2: mutant 94 proved equivalent
===================================

1 Run
=====

Mutant 94 survives the locked testbench in the mutant runs of release
1.6 (b3, s17, s18), in the control draw. The sign-off command describes
it as::

    rtl/window_engine.v:323: u_window_engine.close_all stuck at 0 in
    '~rst_n | (fire_page & dec_die_select[d]) | close_all', in the logic
    of u_window_engine.die[17].u_die_flag_gate.enable

Run k2 is ``make closed-window`` on release 1.6's RTL (three
processors, 8 minutes). It proves the window engine equal to a copy
with that term held at 0 for die 17 alone, both beside one die decoder,
by induction from reset with every input free in every cycle (the
verification plan gives the proof's invariants in section 6).

2 Result
========

::

    PASS change: 1 enable term of u_die_flag_gate held at 0 for die 17
    PASS model: ... 311 clock gates, 1601 flip-flops, 1592 of them behind a gate
    NOTE  SBY ... summary: successful proof by k-induction.
    PASS proof: outputs equal in every cycle from reset, 0:08:12 elapsed
    3 passed, 0 failed

The mutant is equivalent, so no test can catch it. Every reader of a
die's window counter and live flag also needs the die's open flag, and
a closed die opens only through a decision that loads the counter. The
same target with the term ``open`` held at 0 instead fails (induction
step in 2 minutes, and a bounded run from zeros found a trace at step
4, in which die 17 is open and the two copies' live flags differ), and
it fails with the proof tools off the path.

3 Not checked
=============

The proof takes each clock gate as the enable of its registers, so
glitches and gate timing are outside it. It covers die 17's gate only,
as the mutant does, and leaves the engine's own assertions out, since
they hold only for the block's real inputs.
