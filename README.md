# Smolyan-MPS

Smolyan-MPS (`smolyan_mps`) is the multi-plane and cache-operation command
splitter of an SSD controller. It takes page operations for eight NAND
channels on one 128-bit command port, merges operations to one die into
multi-plane and cache-chain batches, sends each batch to its channel as
one sub-op descriptor per slot on a 400 MHz channel clock, and returns
one completion per parent command. It is one flat block on ASAP7 at an
800 MHz core clock, with ten kit SRAM macros.

<img src="runs/floorplan.png" width="480" alt="Floorplan of release 1.3, run s10">

Floorplan of release 1.3, the layout of the record run s10, drawn by
`make layout-image`: standard cells shaded by unit, the ten macros by
instance name with their pin edges in yellow, the port pins by edge,
the two clock trunks from the west edge with their buffers, and the M8
and M9 power straps. Signal routing is not drawn. The spare cell
clusters are drawn in `runs/spares.png` (specification, section 13).

**Release 1.3 is commit ea5b646.** `make signoff` from a clean checkout
of that commit, on an empty build folder, with an empty home folder and
without `--record` (run s11, `runs/s11_release.rst`), ended with
**SIGNOFF PASS**: 29 checks in both modes at every corner, the lock and
the power goal included, with 806 spare cells in the layout, and the
record check found every figure equal to `runs/signoff.csv`, which the
record run s10 wrote (`runs/s10_signoff.rst`). Its final DEF is byte for
byte that of s10. Ten of the eleven own checks pass. The RC table check
fails, so `make signoff` ends with "missed: own checks" and the block is
**not signed off as a whole**: it meets the margin table figure and
misses the RC table figure.

Release 1.2 is commit afe51c8 (run s9), release 1.1 commit 94bf265 (run
s6), release 1.0 commit 6afdd6e (run s5).

## Release 1.3

Release 1.3 keeps the function, the 800 MHz and 400 MHz clocks, the
outline, pins and port budgets, the locked testbench, the power goal and
every locked limit of release 1.2. It adds spare cells for metal-only
changes and takes the findings of the review of release 1.2.

- **Spare cells.** The layout flow places 31 clusters of 26 cells (19
  gates of 16 kinds, 2 scan flops, 5 tie cells; 806 cells, 95.4 um2)
  after the clock trunks and before the tree, fixed, with tied inputs,
  open outputs and the flops' clock pins held low. Every register lies
  within 33.9 um of a cluster against the plan's 36 um. They stand in the
  final netlist, GDS and hand-off netlist, and the sign-off command
  passed with nothing listed for them. `make spare-report` gives them by
  unit and clock domain. The plan is the specification's section 13, and
  the metal-only procedure, not yet run, is `doc/integration.rst`,
  section 10.
- **Insertion delay.** Clock gates with gates below them are SLVT cells
  and the other gates LVT, and every gate's clock pin carries the tree's
  lead in the constraints until the tree is built. Core insertion fell
  from 342.1 ps to 310.3 ps, 39.7 ps under the 350 ps limit, with 46.2 ps
  of skew (`runs/m21_clock_gates.rst`).
- **Margin table.** It is fitted on two other builds of the release
  netlist (placer seeds 2 and 3) and judged on the release build: its
  predictions from detailed placement and from the clock tree are
  +10.5 ps and +15.6 ps off, against 30 ps. The check refuses a table
  fitted on the layout that it judges. The post-CTS swing of release 1.2
  (a gate enable that the tree made the worst path) is gone with the
  gates' lead (`doc/flow.rst`, section 6).
- **Power goal.** 7.748 mW against the goal of 7.951 mW, 0.203 mW of
  margin. Two other builds read 7.842 and 7.748 mW, a spread of
  0.094 mW, so every build met the goal by at least 0.109 mW.
- **Surviving mutants.** `make gate-enable` checks every gate that
  release 1.2 added against its write terms in every cycle of every
  bench run, and proves each completion unit against release 1.1. It
  kills mutants 19, 94 and 27 with the mutation applied; the locked
  testbench does not, so 19 and 27 stay in `signoff/pending` (the
  sign-off command itself now proves 94 equivalent).

## Targets

The table gives each target of the specification against the measured
figures of release 1.2 (run s9, its release run, equal to the record run
s8; own checks of run m20) and release 1.3 (run s11, its release run,
equal to the record run s10, with its own checks). Sign-off figures are the `signoff` command's, the others come
from the project's own checks. Paths and power that touch the macros
rest on their typical-only views and are estimates.

| Target | Specification | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | +88.2 ps | +63.4 ps (`expire_valid[18]` to `head_size_held[1]`) |
| Channel clock, setup at SS | 2.5 ns, WNS >= 0 | passes in both modes | passes in both modes |
| Hold at SS and FF | >= 0 | +6.1 ps | +2.6 ps (FF, `cmd_data[93]` into `head_data[93]`) |
| Standard-cell power, sign-off workload, TT | goal: at most 7.951 mW, 85% of release 1.1's | 7.847 mW, margin 0.104 mW | **7.748 mW, margin 0.203 mW**; other builds 7.842 and 7.748 mW, spread 0.094 mW |
| Idle power | standard cells at most 15% of full load | 12.6% (1.320 of 10.484 mW) | 12.9% (1.330 of 10.285 mW) |
| Throughput | 1,000 page operations per 1,000 core cycles | 1,000 | 1,000 |
| Fill to first queued descriptor | at most 9 core cycles | 6 | 6 |
| Outline | 1.3:1 at 52% starting utilization, fixed at RTL freeze | die 220.752 x 171.180 um; 50.97% at the floorplan | the same; 50.80% at the floorplan |
| Cells | about 48,000 (ceiling 96,000) | 80,575 synthesized, 23,535 registers, 932 clock gates | 79,024 synthesized, 23,535 registers, 932 clock gates; 806 spare cells apart |
| Spare cells | none in the specification until this release | none | 31 clusters, 806 cells (589 gates, 62 flops, 155 ties), every register within 33.9 um of one (plan 36 um), 0.072 uW of leakage |
| SLVT share | at most 25% of instances | 2.83% | 3.21% of the function's instances |
| Routing | signals M1 to M7, no violation | no router or DRC violation | no router or DRC violation |
| Skew, core_clk and chan_clk | 80 ps | 46.9 ps and 27.1 ps | 46.2 ps and 16.8 ps |
| Insertion delay, core_clk and chan_clk | 350 ps | 342.1 ps and 252.3 ps | **310.3 ps** (39.7 ps margin) and 232.3 ps |
| Static IR drop | within 2% per rail | 0.41% | 0.41% |
| RC table | median per-net wire capacitance error within 8% | **open**: 11.46% and 11.84% | **open**: 11.43% at global route, 11.47% on routed lengths (release 1.0's table) |
| Margin table | placement and post-CTS predictions within 30 ps of routed WNS | judged on its own fit run only (0.0 ps) | **+10.5 ps and +15.6 ps**, fitted on builds v2 and v3, judged on the release build; release 1.2's table misses it by +56.2 ps after the tree |
| Coverage | 90% of lines and branches | 99.9% lines, 98.3% branches | 99.9% lines, 98.3% branches |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 20 of 20 (19 and 27 survive the locked testbench; `make gate-enable` kills both) |
| Scan | every chain shifts | 16 chains of 1,344 to 1,489 flops | 16 chains, 23,527 flops; the 62 spare flops join none |
| Reset | no control output unknown after reset | no unknown sample in 1,541 | no unknown sample |
| Shadow and gate enable tests | re-gated units give release 1.1's outputs; gates open exactly on their terms | 169 of 169 | 169 of 169 and 181 of 181 |

Power by group, in mW at the typical corner (`make power-breakdown`;
full load and idle are the idle check's windows):

| Group | 1.2 full load | 1.3 full load | 1.2 idle | 1.3 idle |
|---|---|---|---|---|
| clock buffers above the gates | 0.670 | 0.737 | 0.670 | 0.737 |
| clock buffers below the gates | 1.914 | 1.890 | 0.000 | 0.000 |
| clock gates | 0.217 | 0.268 | 0.046 | 0.063 |
| flop clock pins | 1.864 | 1.866 | 0.173 | 0.173 |
| flop data | 1.460 | 1.477 | 0.080 | 0.080 |
| logic | 4.281 | 3.963 | 0.263 | 0.183 |
| leakage, all classes | 0.078 | 0.084 | 0.088 | 0.094 |
| standard cells | 10.484 | 10.285 | 1.320 | 1.330 |

## Releases and how to rebuild them

Each release is rebuilt from its own commit, on an empty build folder:

| Release | Commit | Rebuild | What it builds and signs off |
|---|---|---|---|
| 1.0 | 6afdd6e | `git checkout 6afdd6e && make signoff` | the 1.0 database (run s5) |
| 1.1 | 94bf265 | `git checkout 94bf265 && make signoff` | the 1.0 database, then release 1.1 as an ECO on it from `eco/eco1` (run s6) |
| 1.2 | afe51c8 | `git checkout afe51c8 && make signoff` | the 1.2 database from the full flow (run s9) |
| 1.3 | ea5b646 | `git checkout ea5b646 && make signoff` | the 1.3 database from the full flow, spare cells included (run s11) |

From release 1.2 the change of 1.1 is part of `rtl/` and `tb/`, and
`eco/eco1`, its sign-off configuration and its rows of `runs/signoff.csv`
have left the main line; commit 94bf265 holds them. A next functional
change starts from release 1.3's database, as an ECO (`doc/flow.rst`,
section 2.11) or, where the spare cells can take it, as a metal-only
change (`doc/integration.rst`, section 10).

## What is closed and what is open

Closed:

- The specification (`doc/`), the full RTL with the ten macros behind
  wrappers, the reference model and the locked self-checking testbench.
- Synthesis, the designed floorplan with macro and pin placement, power
  grid to M9, clock trunks with gate cells by level, spare cell clusters,
  clock trees, scan swap and stitching, placement, repair at the slow
  and fast corners, routing, fill, the ECO stage on the routed database,
  GDS, final DEF and netlist, and the hand-off views (`make handoff`:
  GDS, LEF, slow and fast Liberty, netlist, SPEF, and each mode's SDC as
  signed off). The flow is described in `doc/flow.rst`, the hand-off
  views in `doc/integration.rst`, section 9.
- The whole sign-off run, both modes and every corner, with the power
  goal and the spare cells in: SIGNOFF PASS (28 checks) in the record run
  s10, which wrote `runs/signoff.csv`, and in the release run s11
  (29 checks with the lock), which matched it.
- The own checks of scan shift, four-state reset, Vt share, utilization,
  skew and insertion delay, idle power, the margin table (fitted on other
  builds), the shadow test, the gate enable test and the spare report on
  release 1.3.

Open:

- The RC table: release 1.0's table reads 11.43% at global route and
  11.47% on the routed lengths of run s10 against 8%. The floor of any
  per-layer table on these nets is 11.28%, and the best of three fits,
  10.38%, needs a capacitance per via cut that the flow's RC commands
  cannot hold; a table fitted again on release 1.2 read 11.79% and
  12.10% in the build that used it (run m19). The miss stands in
  `signoff/pending`, so the block is not signed off as a whole.
- Mutants 19 and 27 survive the locked testbench, which cannot see them
  since neither changes a value at the ports. `make gate-enable` kills
  both with the mutation applied (pending rows with reasons).
- The metal-only change procedure (`doc/integration.rst`, section 10)
  has not been run on the block.
- Hold at the fast corner is +2.6 ps (release 1.2: +6.1 ps), on an
  input port path into the command ingress.
- The cell count is 79,024 synthesized, 65% over the planned 48,000
  and under the ceiling of 96,000 (specification, section 8.1).
- The sign-off command's timing checks take about half an hour, so the
  configuration triples its time-outs.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and KLayout, Verilator,
Python 3 with NumPy, git (the shadow test reads release 1.1's units from
its commit), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants,
the flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist, the
early sign-off of the placed DEF and the floorplan and scan check.
Through `.ci/run`, from a fresh clone of the release commit ea5b646
with an empty home folder, it passed in 9 minutes 36 seconds, beside
the release run.

`make signoff` rebuilds every stage from a clean checkout to GDS, the
ECO stage included (its report is `build/RUN/eco.rpt`), builds the
hand-off views, runs the whole sign-off and then the project's own
checks (`make own-checks`: scan shift, four-state reset, Vt share,
utilization, skew and insertion delay, idle power, RC table, margin
table, the shadow test, the gate enable test and the spare report). `make power-breakdown` splits power by
group and unit after the idle check (`SIGNOFF_POWER=` adds a sign-off
run's power table). The functional ECO targets (`make ECO=NAME
eco-final`, `eco-signoff`, `eco-own-checks`, `eco-frozen`) take a
change's patches from `eco/NAME`; none is open.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make handoff`
builds the hand-off views, `make rc-table` writes the RC table from a
run and `make margin-table MARGIN_FIT_RUNS="a b"` the margin table from
other builds (`PLACEMENT_SEED=N` places one with another seed),
`make spare-report` lists the spare cells, `make layout-image` draws
its floorplan picture and `make unit-cells` counts cells and registers
per unit. `RUN=name` gives a run its own folder under `build/`, and
`NUM_CORES` (default 8) sets the thread count; runs repeat exactly, and
gave the same layout at 4 and 8 threads.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, and the macro simulation models |
| `tb/` | reference model and self-checking testbench (locked) |
| `tests/` | queue-depth simulation target, the four-state reset bench, the shadow test of the re-gated units and the gate enable test |
| `doc/` | specification with the power plan, interface, microarchitecture, integration notes with the hand-off views, implementation flow, design review, verification plan |
| `flow/` | technology set-up, cell lists, RC table, margin table, constraints, stage settings and layout scripts |
| `scripts/` | the project's own checks, the spare report, the power breakdown and gate activity count, the unit count, the floorplan picture, and the ECO's cone comparison and frozen table |
| `eco/` | where a functional change after a release stands as patches; none is open |
| `signoff/` | the block's sign-off configuration with the power goal, its shared settings, the locked limits and the open items |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
