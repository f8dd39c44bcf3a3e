.. ==========================================================================
.. w3_power_seeds.rst : power of release 1.6 on two placement seeds
.. ==========================================================================

===================================================
Run w3: power of release 1.6 on two placement seeds
===================================================

1 Run
=====

Release 1.6's netlist was laid out again with placement seeds 2 and 3
(``make build/b3s2/final.def RUN=b3s2 PLACEMENT_SEED=2``, the same for
seed 3, eight threads, commit 29f07cd, whose RTL and flow are those of
the release commit afb8eac), and the sign-off command's power check was
run alone on each (``signoff run signoff/smolyan_mps-900.toml --only
power -D run=b3s2``). Standard-cell power is the goal's figure,
``power_mw - macro_power_mw - pad_power_mw``, on the sign-off workload
at TT.

2 Result
========

The table gives the power check's figures in mW for the release build
(release run s18, the placer's default seed) and the two seeds.

========================  =========  =========  =========
Figure                    s18        b3s2       b3s3
========================  =========  =========  =========
standard cells (goal)     8.727      8.901      8.793
clock network             2.642      2.835      2.675
sequential                2.854      2.850      2.852
combinational             3.231      3.216      3.267
leakage                   1.394      1.393      1.394
macros                    33.395     33.394     33.398
========================  =========  =========  =========

Every build meets the goal of 8.945 mW. The aim of 8.85 mW, the goal
less the spread between builds, is met by the release build and seed 3,
and missed by seed 2 by 0.05 mW. The spread is almost all in the clock
network: the registers and logic agree within 0.05 mW, while the clock
power moves by 0.19 mW with the placement on which the tree is built
(2,039 to 2,092 tree buffers, 90 to 111 of them BUFx12).

3 Not done
==========

No measure on the clock tree's spread was tried. The seeds' setup and
hold were not judged by the sign-off command, only by the flow's final
report (+33 and +35 ps of setup, runs b3s2 and b3s3).
