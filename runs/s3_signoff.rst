.. ==========================================================================
.. s3_signoff.rst : make signoff from a clean checkout of ebfdf17
.. ==========================================================================

============================================================
Run s3: make signoff from a clean checkout of commit ebfdf17
============================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on eight threads in a fresh
clone of commit ebfdf17, with a build folder of its own. Synthesis and
every layout stage gave the same databases as run r7, down to the same
final DEF. The sign-off command was stopped after 31 minutes, once its
slack check had failed, and the project's own checks did not run in it.
Their figures, on the identical layout of run r7, are in the README.

2 Results
=========

The lines below are the command's, up to the stop. The six errors are
the checks that were running when it was stopped.

::

    PASS  lock, design, size, placement, structure, grid, bench, macros,
          coverage, crossings, equiv, mutants, parasitics, electrical,
          gatesim, corners, lvs
    FAIL  slack        39 of 42 items passed
            fail output_setup/shift/SS: -1.4815 ns (at least 0),
            g_channel[0].u_chan_queue.store[3].word[58]$_DFF_P_/QN to
            scan_out[9]; 1 of 1122 endpoints miss
            fail output_setup/shift/TT: -1.4022 ns, the same path
            fail output_setup/shift/FF: -1.3572 ns, the same path
    ERROR power, ir, sdc, exceptions, constrained, clocks, routing
            (stopped)

3 Diagnosis and fix
===================

The path runs from the last flop of chain 9, a word of channel 0's
queue, to ``scan_out[9]`` in 0.23 ns. Its report shows a bound of
``max_delay 1.25`` against the scan output's 2.5 ns budget, which
leaves -1.25 ns.

::

                              1.2500    1.2500   max_delay
                             -2.5000   -1.2500   output external delay
                                       -1.4815   slack (VIOLATED)

The shift-mode bound on the queue words named every endpoint of
``chan_clk``, the scan outputs among them. In run r3 no chain ended on
a FIFO word. Commit 8995d28 bounds the words to the data pins of the
reading clock's registers, and run s4 repeats ``make signoff`` on it.
