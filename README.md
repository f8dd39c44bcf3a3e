# Smolyan-MPS

Smolyan-MPS (`smolyan_mps`) is the multi-plane and cache-operation command
splitter of an SSD controller. It takes page operations for eight NAND
channels on one 128-bit command port, merges operations to one die into
multi-plane and cache-chain batches, sends each batch to its channel as
one sub-op descriptor per slot on a 450 MHz channel clock, and returns
one completion per parent command. It is one flat block on ASAP7 at a
900 MHz core clock, with ten kit SRAM macros. Releases 1.0 to 1.4 are
its 800 MHz grade.

<img src="runs/layout_900.png" width="480" alt="Layout of release 1.5, run s15">

Layout of release 1.5, run s15, drawn by `make layout-image`: standard
cells shaded by unit, the ten macros by instance name with their pin
edges in yellow, the port pins by edge, the two clock trunks from the
west edge, the M8 and M9 power straps, and the 34 spare cell clusters.
Signal routing is not drawn.

**Release 1.5 is commit 2b65d43.** It is the 900 MHz grade: core_clk
1.111 ns, chan_clk 2.222 ns, with release 1.4's function folded into the
source and every channel queue six descriptors deep. `make signoff`
builds it from the RTL through the full flow and signs it off with
`signoff/smolyan_mps-900.toml`. From a clean checkout of that commit,
on an empty build folder, with an empty home folder and without
`--record` (run s16, `runs/s16_release.rst`), the sign-off command
passed every check in both modes at every corner, 28 checks with the
lock, and the record check found every figure equal to the record run
s15 (`runs/s15_signoff.rst`); its layout is byte for byte that of s15.
Of the goals, the throughput, fill latency and outline pass, and the
run ended with **SIGNOFF OPEN** on the power goal, which is listed.

**The grade is not signed off.** The sign-off command passes every
check but one goal: the standard cells draw 9.137 mW on the sign-off
workload at TT against the grade's goal of 8.945 mW. Of the own
checks, the RC table, the margin table's placement figure and the
starting utilization miss. All four stand in `signoff/pending` with
their figures and causes.

Release 1.4 is commit 512c766 (run s14), release 1.3 commit ea5b646
(run s11), release 1.2 commit afe51c8 (run s9), release 1.1 commit
94bf265 (run s6), release 1.0 commit 6afdd6e (run s5).

## Release 1.5

Both clocks rise by one eighth, so every latency in cycles, the port
budgets in ns, the outline, pins, macros and spare cell plan stay those
of release 1.4 (specification, sections 10 and 11). The block's share of
a command port path falls from 652.5 to 517.7 ps.

- **Fold.** Release 1.4's patches (`eco/eco2` at commit 512c766) are in
  `rtl/`, `tb/`, `design.json` and `tests/`; `tb/` is the locked copy.
  No change on a released database is open.
- **Queues six deep (RTL).** At 1.111 ns release 1.4 read 997 page
  operations per 1,000 core cycles on two-plane batches of one half,
  and 14 of 44 periods around 1.111 and 1.25 ns read under 1,000. The
  queue refill loop through both crossings is six channel cycles at
  every phase of the clocks (run t1, measured entry by entry), so four
  entries let a busy channel send 0.66 descriptor per channel cycle.
  With `QUEUE_DEPTH` 6 the workload reads 1,000 at every period of
  `make throughput-sweep`. This is the grade's only RTL change; it adds
  2,136 registers, 7,583 cells and 1,095 um2 (specification, section
  10.3; design review, section 4).
- **Timing without RTL changes.** Fresh synthesis and placement at
  1.111 ns put the worst placed path at 2% of the period, so no path
  was changed in the RTL. The command port's decode into its ready
  register keeps +50.1 ps within its 517.7 ps, `cpl_valid` +114.6 ps,
  and the decision loop +93.5 ps at SS.
- **Gate lead.** Before the tree the gates' lead now stays at the gates,
  and each gate's output has no latency. Carried on to the registers as
  in release 1.3, it predicted post-CTS slack 48.8 ps off on the
  endpoints under 100 ps, against 13.5 ps (run g1, `make
  gate-lead-check`). Both latencies are cleared before the tree; one left
  on the gates' outputs hid the tree below each gate from later repairs
  and cost 257.7 ps of setup at sign-off (run g2).
- **Power.** Three flow measures did not recover the 0.3 mW that the
  deeper queues cost (runs g4 and p5 to p7, `runs/g4_power.rst`).

## Targets

The table gives each target of the specification against release 1.4
(800 MHz, release run s14, with its own checks on the changed layout)
and release 1.5 (900 MHz, record run s15, equal to the release run
s16). Sign-off figures
are the `signoff` command's, the others come from the project's own
checks. Paths and power that touch the macros rest on their
typical-only views and are estimates.

| Target | Specification | Release 1.4 (800 MHz) | Release 1.5 (900 MHz) |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns (1.4), 1.111 ns (1.5), WNS >= 0 | +60.0 ps | +42.9 ps |
| Channel clock, setup at SS | 2.5 ns (1.4), 2.222 ns (1.5), WNS >= 0 | passes in both modes | passes in both modes |
| Hold at SS and FF | >= 0 | +1.5 ps (FF, `cmd_data[93]`) | +6.7 ps (FF, `ch4_done_data[9]`) |
| Command port path, inside share | 652.5 ps (1.4), 517.7 ps (1.5) | passes | passes; `cmd_data` into `ready_held` +68.5 ps in run g3 |
| Standard-cell power, sign-off workload, TT | at most 7.951 mW (1.4), 8.945 mW (1.5) | 7.754 mW | **open**: 9.137 mW |
| Idle power | standard cells at most 15% of full load | 13.0% (1.337 of 10.291 mW) | 14.0% (1.701 of 12.147 mW) |
| Throughput | 1,000 page operations per 1,000 core cycles | 1,000 | 1,000; 44 of 44 periods of the sweep |
| Fill to first queued descriptor | at most 9 core cycles | 6 | 6 |
| Outline | 1.3:1 at 52% starting utilization, fixed at RTL freeze | die 220.752 x 171.180 um; 50.80% at the floorplan | the same die; **open**: 54.38% at the floorplan against the check's 50% to 54% |
| Cells | about 48,000 (ceiling 96,000) | 78,856 synthesized, 23,536 registers | 86,933 synthesized, 25,672 registers |
| Spare cells | clusters within 36 um of every register | 17 used, 634 free | 34 clusters, 714 free, every register within 33.9 um |
| SLVT share | at most 25% of instances | 3.21% | 3.46% |
| Routing | signals M1 to M7, no violation | no router or DRC violation | no router or DRC violation |
| Skew, core_clk and chan_clk | 80 ps | 46.2 ps and 16.8 ps | 41.7 ps and 30.6 ps |
| Insertion delay, core_clk and chan_clk | 350 ps | 310.3 ps and 232.4 ps | 313.9 ps and 244.0 ps |
| Static IR drop | within 2% per rail (1.2 mW, then 1.35 mW per SRAM) | 0.41% | 0.50% |
| RC table | median per-net wire capacitance error within 8% | **open**: 11.44% and 11.47% | **open**: 11.53% at global route, 11.77% on routed lengths |
| Margin table | placement and post-CTS predictions within 30 ps of routed WNS | +16.4 ps and +21.5 ps | **open**: +53.6 ps from placement; +7.0 ps post-CTS |
| Coverage | 90% of lines and branches | 99.9% lines, 98.3% branches | 99.9% lines, 98.3% branches |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 27 of 30, 19 of 20 (19, 21, 27 and 112 survive) |
| Scan | every chain shifts | 16 chains, 23,528 flops | 16 chains, 25,664 flops |
| Reset | no control output unknown after reset | no unknown sample | no unknown sample |
| Shadow and gate enable tests | re-gated units give release 1.1's outputs; gates open exactly on their terms | 170 of 170 and 181 of 181 | 170 of 170 and 181 of 181 |

## Releases and how to rebuild them

Each release is rebuilt from its own commit, on an empty build folder:

| Release | Commit | Rebuild | What it builds and signs off |
|---|---|---|---|
| 1.0 | 6afdd6e | `git checkout 6afdd6e && make signoff` | the 1.0 database, 800 MHz (run s5) |
| 1.1 | 94bf265 | `git checkout 94bf265 && make signoff` | the 1.0 database, then release 1.1 as an ECO on it from `eco/eco1` (run s6) |
| 1.2 | afe51c8 | `git checkout afe51c8 && make signoff` | the 1.2 database from the full flow (run s9) |
| 1.3 | ea5b646 | `git checkout ea5b646 && make signoff` | the 1.3 database from the full flow, spare cells included (run s11) |
| 1.4 | 512c766 | `git checkout 512c766 && make signoff` | the 1.3 database, then release 1.4 as a metal-only change on it from `eco/eco2` (run s14) |
| 1.5 | 2b65d43 | `git checkout 2b65d43 && make signoff` | the 900 MHz grade from the full flow, `signoff/smolyan_mps-900.toml` (run s16) |

The configurations of the 800 MHz grade (`signoff/smolyan_mps.toml`,
`signoff/smolyan_mps-eco2.toml`) and release 1.4's patches live at their
commits; `signoff/smolyan_mps.limits.toml` stays because the lock holds
it. The `eco-*` targets are kept for a next change and need `ECO=NAME`.
The hand-off views (`make handoff`, `build/RUN/handoff`) are the 900 MHz
layout's, and its constraints by mode carry the new periods.

## What is closed and what is open

Closed:

- The specification (`doc/`) of the 900 MHz grade with its budgets,
  the decision loop and the queue depth derived again, the RTL with
  release 1.4's function and queues six deep, the reference model and
  the self-checking testbench (the locked copy).
- Synthesis, the designed floorplan with macro and pin placement, power
  grid to M9, clock trunks with gate cells by level, spare cell
  clusters, clock trees, scan swap and stitching, placement, repair at
  the slow and fast corners, routing, fill, the ECO stage, GDS, final
  DEF and netlist, and the hand-off views at the new clocks.
- The sign-off run of release 1.5 in both modes at every corner: every
  check passes, the lock included; of the goals, the throughput, fill
  latency and outline pass.
- Nine of the twelve own checks: scan shift, four-state reset, Vt
  share, skew and insertion delay, idle power, the shadow and gate
  enable tests, the spare report and the throughput sweep.

Open:

- **Power goal.** The standard cells draw 9.137 mW on the sign-off
  workload at TT (run s15) against 8.945 mW. Queues six deep cost about
  0.65 mW of full load in the own idle check (runs g3 and g4), and three
  flow measures stayed within 0.08 mW of the first figure
  (`runs/g4_power.rst`). Listed in `signoff/pending`, so **the grade is
  not signed off**. Depth 4 would meet it, by an estimate, and miss the
  throughput.
- **Starting utilization.** 54.38% at the floorplan against the own
  check's window of 50% to 54% on the outline fixed at release 1.0,
  from the 1,095 um2 of the deeper queues (design review, row V2).
- **RC table.** Release 1.0's table reads 11.53% at global route and
  11.77% on the routed lengths of run s15 against 8%. The floor of any
  per-layer table on these nets is 11.53%, and a table fitted again on
  run g3 gained 0.01 points and was not kept.
- **Margin table.** Fitted on two seed builds of this grade, it predicts
  the release build's routed WNS 7.0 ps off from the clock tree stage
  but 53.6 ps off from detailed placement, where the worst endpoint with
  ideal clocks moves between builds (-4.9 ps against -59.2 and
  -55.6 ps).
- **Throughput beyond the sweep.** At 8 of 201 periods from 0.900 to
  1.300 ns in 2 ps steps the two-plane batches of one half read 996 to
  999, each with a channel at 15 or 16 of its 16 credits (run t1;
  design review, row V1). No run holds one phase of the clocks (row V5).
- **Mutants.** 19 and 27 survive as before (`make gate-enable` kills
  both). 21 and 112 survive for the first time in run s15: the bench's
  targeted channel reset case fills a queue of four, and no run leaves a
  gap inside a batch, with queues six deep. `make cancel-gap` (added
  after the release commit) kills 112; 21 is caught by the bench only at
  other periods and has no catching test at 1.111 ns.
- **Thin hold at inputs.** The worst hold, +6.7 ps at FF, is a channel
  input taken straight into a done FIFO word whose gated clock arrives
  after the mean arrival that the input delay counts from; the ECO
  stage repairs hold to 5 ps.
- A select 3 packet's bit pattern sent as a cache read to channel 0,
  die 0 or as a reserved kind has no directed bench case (design
  review, row C8).
- The mixed-kinds rate check of the `config` run reads 999 per 1,000
  cycles at some seeds other than the sign-off's (verification plan,
  section 13).
- The cell count is 86,933 synthesized, 81% over the planned 48,000
  and under the ceiling of 96,000.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and KLayout, Verilator,
Python 3 with NumPy, git (the shadow test reads release 1.1's units from
its commit), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants,
the flow through global placement at 1.111 ns (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the equivalence proof of the placed
netlist, the early sign-off of the placed DEF and the floorplan and scan
check. Through `.ci/run`, from a fresh clone of the release commit
2b65d43 with an empty home folder, it passed in 23 minutes 14 seconds,
beside the release run and at a lower priority than it.

`make signoff` rebuilds every stage from a clean checkout to the final
database, the ECO stage included (its report is `build/RUN/eco.rpt`),
writes the hand-off views, runs the whole sign-off of
`signoff/smolyan_mps-900.toml` and then the project's own checks (`make
own-checks`: scan shift, four-state reset, Vt share, utilization, skew
and insertion delay, idle power, RC table, margin table, the shadow
test, the gate enable test, the spare report, the throughput sweep and,
after the release commit, `make cancel-gap`).
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make
throughput-sweep` runs the workload over core periods in 1 ps steps
(`THROUGHPUT_SWEEP_RANGES`), `make gate-lead-check` times a clock tree
database with and without the gates' lead on their registers, `make
path-budgets` gives the worst path of each budgeted class, `make
power-breakdown` splits power by group and unit after the idle check,
`make rc-table` writes the RC table from a run and `make margin-table
MARGIN_FIT_RUNS="a b"` the margin table from other builds
(`PLACEMENT_SEED=N` places one with another seed), `make spare-report`
lists the spare cells, `make layout-image` draws the floorplan picture
and `make unit-cells` counts cells and registers per unit. `RUN=name`
gives a run its own folder under `build/`, and `NUM_CORES` (default 8)
sets the thread count; runs repeat exactly at a fixed count.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, and the macro simulation models |
| `tb/` | reference model and self-checking testbench, the locked copy of release 1.4's |
| `tests/` | queue-depth simulation target, the four-state reset bench, the shadow test of the re-gated units, the gate enable test and the throughput sweep |
| `doc/` | specification with the power plan, interface, microarchitecture, integration notes with the hand-off views, implementation flow, design review, verification plan |
| `flow/` | technology set-up, cell lists, RC table, margin table, constraints, stage settings and layout scripts |
| `scripts/` | the project's own checks, the spare report, the power breakdown and gate activity count, the unit count, the slack reports by unit, endpoint and budget, the floorplan picture, and the ECO scripts |
| `eco/` | how a change after a release is made; no change is open |
| `signoff/` | the sign-off configuration of the 900 MHz grade, the shared settings, the locked limits of both grades and the open items |
| `runs/` | run table, run records, sign-off record and the layout pictures |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
