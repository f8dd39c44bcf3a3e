.. ==========================================================================
.. b0_power_baseline.rst : power of release 1.1 before recovery
.. ==========================================================================

==================================================
Runs b0 and r11: the power baseline of release 1.2
==================================================

1 Runs
======

Run b0 took the RTL, model and testbench of release 1.1, folded into the
main line at commit df26c0c, through the flow of release 1.1 unchanged
(``make final RUN=b0`` on eight threads, then ``signoff run`` of the
whole configuration, the own checks and ``make power-breakdown``). Run
r11 rebuilt release 1.1 from its release commit 94bf265 (``make
eco-final`` on four threads). Its final DEF is byte for byte that of
the release run s6, ``9a8953e6...``, and it was given the sign-off
command's power check alone (``--only power``) to get the macro figure
that ``runs/signoff.csv`` does not hold. Both layouts have the same RTL
and the same workload. Run b0 is the full flow of that RTL, and run r11
is release 1.1's ECO on release 1.0's database.

2 Figures
=========

The sign-off figures of both runs are listed below. The power check of
b0 is that of its whole sign-off run, which passed every check but the
record check (the record holds release 1.0's rows, and 5,888 excepted
endpoints differ from its 5,890).

=================================  ==============  ============
Figure                             r11 (1.1)       b0
=================================  ==============  ============
``power_mw``                       39.164          39.062
``macro_power_mw``                 29.810          29.796
standard cells (difference)        9.354           9.266
``clock_power_mw``                 2.794           2.807
``sequential_power_mw``            3.418           3.407
``combinational_power_mw``         3.142           3.052
worst setup slack, sign-off        +27.2 ps (s6)   +49.5 ps
worst hold slack, sign-off         +3.1 ps (s6)    +8.3 ps
=================================  ==============  ============

The goal of release 1.2 is 0.85 of r11's 9.354 mW, 7.951 mW. The own
idle power check gave release 1.1's database 12.733 mW at full load and
1.762 mW at idle, 13.8% (run s6), and gave b0 12.527 mW and 1.838 mW,
14.7%. The idle figures of the two layouts differ by 4%, because b0's
clock tree was built anew.

3 Breakdown
===========

Run b0's standard-cell power splits as follows, by ``make
power-breakdown RUN=b0 SIGNOFF_POWER=build/signoff_b0/power/instances.tsv``
(the sign-off run of b0 had ``--out build/signoff_b0``). The windows are those of the idle power check, and the last column is
the sign-off check's whole workload of 8,597 ns, whose flops are not
split at the clock pin.

=================================  =========  =========  ===============
Group                              Load, mW   Idle, mW   Workload, mW
=================================  =========  =========  ===============
clock buffers above the gates      1.176      1.176      1.165
clock buffers below the gates      2.044      0.000      1.438
clock gates                        0.167      0.080      0.148
flop clock pins                    2.856      0.179      3.400 (flops)
flop data                          1.889      0.083
logic                              4.318      0.230      3.035
leakage, RVT                       0.014      0.016      0.014
leakage, LVT                       0.002      0.003      0.002
leakage, SLVT                      0.061      0.070      0.063
standard cells                     12.527     1.838      9.266
=================================  =========  =========  ===============

By unit, at full load and idle, in mW (clock: buffers below the unit's
gates, its gates and its flops' clock pins):

====================  =======  =======  =======  =======
Unit                  Load     Clock    Data     Idle
====================  =======  =======  =======  =======
``cmd_ingress``       0.345    0.209    0.136    0.031
``die_decoder``       0.821    0.365    0.455    0.007
``config_regs``       0.004    0.000    0.003    0.001
``window_engine``     2.300    1.434    0.858    0.026
``slot_store``        1.423    0.245    1.171    0.023
``dispatcher``        1.823    0.977    0.834    0.083
``chan_queue`` (8)    1.551    0.443    1.093    0.046
``done_fifo`` (8)     0.206    0.096    0.105    0.022
``cpl_unit`` (2)      1.647    0.709    0.921    0.058
``parent_counter``    0.638    0.357    0.279    0.010
``cpl_egress``        0.179    0.086    0.090    0.009
synchronizers         0.293    0.145    0.147    0.179
clock root            1.180    1.176    0.000    1.180
port buffers          0.117    0.000    0.116    0.164
====================  =======  =======  =======  =======

The port buffers are the flow's input, output and repair buffers on the
port nets, which the bench moves at idle too. In the full-load window
the flops saw 8.68 million clock edges, of which 11.1% changed the flop
(``scripts/gate_activity.py``). The gates that clocked whole banks for a
write to a part are listed in the specification, section 12.1, and the
measures taken from them in ``m14_m18_power_measures.rst``.

4 Not run
=========

The coverage and mutant checks of b0's sign-off run read ``rtl/``,
which was being changed while the run went on, so their results are not
taken as b0's. Run r11 ran no check but the power check.
