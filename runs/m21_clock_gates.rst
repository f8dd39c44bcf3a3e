.. ==========================================================================
.. m21_clock_gates.rst : gate cells by level and gate leads before the tree
.. ==========================================================================

=====================================================
Runs m21a to m21d and n1: clock gates of release 1.3
=====================================================

1 Cause
=======

Release 1.2's core tree reached 342.1 ps of insertion delay against the
specification's 350 ps (run m20). The tree builder balances every branch
to the slowest one, and the slowest branches pass two or three clock
gates, all ``ICGx1_ASAP7_75t_R``. The latest register of m20,
``u_cpl_south.s2_data[23]``, is clocked through the unit gate and the
``s1`` gate of the completion unit.

=========================================  ========  ==========
Step of the latest clock path (m20)        Delay     Arrival
=========================================  ========  ==========
Port and two trunk buffers                 69.9 ps   69.9 ps
Wire to ``u_cpl_south.u_unit_gate``        23.9 ps   93.8 ps
Unit gate, then two tree buffers           125.1 ps  218.9 ps
``s1`` gate, then two tree buffers         109.3 ps  328.2 ps
=========================================  ========  ==========

By gate depth the registers of m20 arrived as below, which shows the
balancing: ungated registers were held back to the gated ones.

==========  =========  ============  ===========
Gates       Registers  Mean (ps)     Latest (ps)
==========  =========  ============  ===========
0           151        311.2         335.7
1           7,798      313.0         334.6
2           10,846     319.6         342.1
3           2,048      327.0         340.7
==========  =========  ============  ===========

The same run's clock tree database had its worst setup endpoint at a
unit gate's enable (``u_cpl_north.u_unit_gate.u_icg/ENA``, +17.5 ps).
Before the tree the gates are clocked as ideal, together with their
registers, so placement timed each enable as a full cycle. The tree
clocks a gate 40 to 90 ps before its registers, and at the clock tree
stage the enable from ``u_parent_counter.sweep_busy`` also carried three
hold buffers from the stage's hold repair. Global routing's sizing pass
then took the same path to +159.4 ps. This swing set the margin table's
post-CTS figure.

2 Changes
=========

Gates with gates below them (63) take ``ICGx1_ASAP7_75t_SL`` and the
other 869 gates ``ICGx1_ASAP7_75t_L``, swapped at the start of the clock
tree stage (``flow/cells/clock_cells.txt``, ``clock_trunk.tcl``). The
functional constraints give each gate's clock pin, until the tree is
built, the lead that the tree of m21b gave its level (core 90, 65 and
40 ps at levels 1 to 3, channel 65 ps), and the clock tree stage drops
these latencies.

Runs m21a to m21c start the clock tree stage from m20's placement. Run
m21d is the whole flow with both changes on four threads, and n1 the
same on eight. Their final DEFs are equal (``587943d2...``), so thread
count does not change a build here.

=====  ===========================  ==============  ========  ==========  ========
Run    Change                       Figures at      Core ins  Core skew   Chan ins
=====  ===========================  ==============  ========  ==========  ========
m20    release 1.2                  routed          342.1 ps  46.9 ps     252.3 ps
m21c   none (control)               clock tree      342.0 ps  46.9 ps     250.9 ps
m21a   upper gates SLVT             clock tree      302.7 ps  39.9 ps     252.5 ps
m21b   and leaf gates LVT           clock tree      297.1 ps  31.0 ps     232.2 ps
m21d   and gate leads in the SDC    routed          303.3 ps  35.3 ps     243.2 ps
=====  ===========================  ==============  ========  ==========  ========

Setup slack by stage, as the margin check times it (functional
constraints of the run, slow corner):

=====  ================  ==================  ==========  ============  ======
Run    Global placement  Detailed placement  Clock tree  Global route  Routed
=====  ================  ==================  ==========  ============  ======
m20    +7.6              +34.1               +17.5       +59.5         +77.6
m21d   -138.1            +12.5               +34.9       +31.0         +37.7
=====  ================  ==================  ==========  ============  ======

In m21d the clock tree stage's worst endpoint is a register
(``u_dispatcher.channel[4].head_size_held[0]``), the same endpoint as
the routed worst, and no gate enable. Global placement now sees the
enables' real budget and reads -138.1 ps, which the placement repair
closes. The routed worst slack is 40 ps below m20's on the same kind of
path (``expire_valid`` to ``head_size_held``). Of this, 20 ps is the
capture flop's setup time for a rising instead of a falling input and
17 ps the smaller common clock path, so it follows the build more than
the change.

The first attempt of m21d stopped at the placement checks with 932
faults: the constraints looked up each gate's driver with a query that
matched nothing where the driver is the clock port, and the checks count
every empty match. The lookup now walks the net's pins instead.

The own idle power check on m21d read 10.352 mW at full load and
1.321 mW at idle (12.76%), against 10.484 and 1.320 mW on m20. A
post-CTS second setup pass after hold repair was also tried (m21a). It
found no violation, changed 9 cells and was dropped.
