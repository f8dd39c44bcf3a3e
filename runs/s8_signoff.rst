.. ==========================================================================
.. s8_signoff.rst : record run of release 1.2
.. ==========================================================================

=====================================
Run s8: the record run of release 1.2
=====================================

1 Run
=====

Run s8 is the whole sign-off of the block's configuration on the layout
of run m20, built at commit f9c56f4, with ``--record``:
``signoff run signoff/smolyan_mps.toml -D run=m20 --record -j 8 --out
build/signoff_s8``. It took 43.8 minutes and ended with::

    SIGNOFF PASS smolyan_mps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 25 figures replace release 1.0's rows of ``runs/signoff.csv``, and
the record check is not applicable in a run that writes the record. The
goal check passed with ``cell_power_mw`` at 7.847 mW against at most
7.951 mW.

The run before it, s7 on run m19, was stopped after its power check:
its hold check missed by 0.5 ps at the fast corner and its standard-cell
power read 7.9515 mW (``m14_m18_power_measures.rst``).

2 Figures
=========

The sign-off figures against release 1.1's (run s6 and, for the power
split, run r11):

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
``setup_slack_ns``              +0.0272         +0.0882
``hold_slack_ns``               +0.0031         +0.0061
``power_mw``                    39.164          37.649
``macro_power_mw``              29.810          29.803
``cell_power_mw``               9.354           7.847
``clock_power_mw``              2.794           2.295
``sequential_power_mw``         3.418           2.539
``combinational_power_mw``      3.142           3.012
``synth_cells``                 84,787          80,575
``cell_area_um2``               16,367          16,086
``wire_length_um``              803,295         804,393
``ir_drop_pct``                 0.52            0.41
lines and branches covered      99.9%, 98.7%    99.9%, 98.3%
mutants caught                  28 of 30,       28 of 30,
                                20 of 20        19 of 20
==============================  ==============  ==============

The worst setup slack is at the slow corner in functional mode, and the
worst hold slack at the fast corner, on ``ch4_done_data[15]`` into a
done FIFO word. Standard-cell power is 16.1% below release 1.1's.

3 Mutants
=========

Three mutants of the new draw survive the locked testbench, each in an
enable term that another term or a gate covers. They stand in
``signoff/pending`` with their reasons:

* 19, the reset term of a free-map group gate's enable stuck at 1: the
  gate opens in every cycle of its map gate, which changes clock
  activity and no value.
* 27, bit 4 of the sweep address stuck at 0 in a completion table
  entry's sweep term: the entry is clocked only through its own gate,
  whose enable compares the whole address.
* 94, the close-all term of a die's flag gate stuck at 0: a close-all
  changes only a die that is open or pending, whose own terms open the
  gate.

4 Not run here
==============

The own checks ran on run m20 (``make own-checks RUN=m20``): scan
shift (16 chains of 1,344 to 1,489 flops), four-state reset (1,541
samples, none unknown), Vt share (SLVT 2.83%), utilization (50.97% at
the floorplan), skew and insertion (46.9 ps and 342.1 ps on the core
clock, 27.1 ps and 252.3 ps on the channel clock), idle power (1.320 mW
against 10.484 mW, 12.59%), the margin table (0.0 ps off, fitted on
m20) and the shadow test (169 passed) pass; the RC table fails (11.46%
and 11.84% against 8%), as the pending list states.
