.. ==========================================================================
.. index.rst : contents of the Smolyan-MPS documents
.. ==========================================================================

=============
Smolyan-MPS
=============

Smolyan-MPS is the multi-plane and cache-operation command splitter of
an SSD controller, a flat ASAP7 block at 900 MHz (800 MHz up to release
1.4). Its documents are listed below in the order of reading.

=====================================================================  ==================================================
Document                                                               Contents
=====================================================================  ==================================================
`Smolyan-MPS block specification <specification.rst>`_                 operation, units, memories, pipeline, clocks,
                                                                       resets, floorplan, power grid, budgets, targets
`Smolyan-MPS interface specification <interface.rst>`_                 ports, formats and behaviour seen at the ports
`Smolyan-MPS microarchitecture <microarchitecture.rst>`_               units, wrappers, resets and the signals between
                                                                       the front and back end
`Smolyan-MPS integration notes <integration.rst>`_                     clocks, resets, budgets, rules for the chip and
                                                                       the hand-off views
`Smolyan-MPS implementation flow <flow.rst>`_                          stages, rebuilds, the files that carry over to a
                                                                       next block, RC table and margin table
`Smolyan-MPS verification <verification.rst>`_                         testbench, runs and results
`Smolyan-MPS design review <design_review.rst>`_                       failing cases and the tests that cover them
=====================================================================  ==================================================
