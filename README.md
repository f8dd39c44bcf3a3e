# Smolyan-MPS

Smolyan-MPS (`smolyan_mps`) is the multi-plane and cache-operation command
splitter of an SSD controller. It takes page operations for eight NAND
channels on one 128-bit command port, merges operations to one die into
multi-plane and cache-chain batches, sends each batch to its channel as
one sub-op descriptor per slot on a 400 MHz channel clock, and returns
one completion per parent command. It is one flat block on ASAP7 at an
800 MHz core clock, with ten kit SRAM macros.

<img src="runs/spares_used.png" width="480" alt="Layout of release 1.4, run s12">

Layout of release 1.4, run s12, drawn by `make layout-image`: standard
cells shaded by unit, the ten macros by instance name with their pin
edges in yellow, the port pins by edge, the two clock trunks from the
west edge, the M8 and M9 power straps, and the 31 spare cell clusters;
the two clusters whose spares release 1.4 uses, and those spares, are
drawn in blue. Signal routing is not drawn.

**Release 1.4 is commit 512c766.** `make signoff` builds release 1.3's
database from the unchanged `rtl/` and flow, then release 1.4 as a
metal-only change on it, and signs off the change. From a clean checkout
of that commit, on an empty build folder, with an empty home folder and
without `--record` (run s14, `runs/s14_release.rst`), it ended with
**SIGNOFF PASS** for the change's configuration: 30 checks in both
modes at every corner, with the lock, the frozen check of the base
layers, the power goal and the goals of 0 cells added, removed,
resized and moved, and the record check found every figure equal to
`runs/signoff.csv`, which the record run s12 wrote
(`runs/s12_signoff.rst`). Its layout is byte for byte that of s12. Ten
of the eleven own checks pass on the changed layout. The RC table check
fails, as in release 1.3, so `make signoff` ends with "missed: own
checks" and the block is **not signed off as a whole**: it meets the
margin table figure and misses the RC table figure.

Release 1.3 is commit ea5b646 (run s11), release 1.2 commit afe51c8
(run s9), release 1.1 commit 94bf265 (run s6), release 1.0 commit
6afdd6e (run s5).

## Release 1.4

Release 1.4 adds one configuration register, the cache chain enable
(select 3, index 0, value 0 or 1, reset 1 by a core reset, kept by a
channel reset), for NAND parts that take cache reads and programs as
multi-plane batches but not as chains. With it at 0, a cache operation
appends only by the multi-plane rule; at 1 the batching is release
1.3's. A select 3 packet closes no batch and takes effect in order with
the operations around it (interface specification, sections 3.3, 6.1
to 6.3, 6.8 and 6.9). The clocks, outline, pins, port budgets, power
goal and every locked limit are those of release 1.3.

- **Metal-only.** The change is made of 17 of release 1.3's spare cells
  (8 gates in cluster 14, 8 gates and a flop in cluster 19), wires and
  vias, on release 1.3's routed database, rebuilt from the unchanged
  `rtl/` and flow. The sign-off command's frozen check (start: release
  1.3's final DEF; kept: base layers, ports, pins, pin order, outline)
  passed with 0 cells added, removed, resized and moved, and 48 nets
  routed again. 789 spares are left: 634 free gates and flops and the
  155 tie cells. Every register still lies within 36 um of a cluster,
  and every unit but the three reset synchronizers, whose nearest
  cluster is 14, finds free spares of every kind in its nearest
  clusters. The procedure as run is `doc/integration.rst`, section
  10; its change file is `eco/eco2/spares.txt`.
- **Timing.** The worst path through the new logic has +62.4 ps of setup
  at SS (`cmd_data[125]` into the command port's ready register) and
  +32.4 ps of hold at FF. Two other mappings of the ingress logic missed
  by 11.8 to 32.0 ps before this one closed (`runs/m22_metal_change.rst`).
- **Verification.** The model and testbench have the change (`eco/eco2`
  patches): a new run `chain_enable` with eight directed cases, select 3
  packets in the random runs, each new check seen to fail on release
  1.3 and on faulty copies of the change. The equivalence and RTL checks
  prove the changed layout against the changed RTL. The change had its
  design review (`doc/design_review.rst`, section 3).
- **Review of release 1.3.** Synthesis reads the functional constraints,
  and the clock gates' lead added to them in release 1.3 changed the
  netlist: that, not the flow or the sign-off command, took the count
  from 80,575 to 79,024. Mutant 94's proof is held to 39 s and finished
  in s10 but not in s8, so its verdict follows the machine's load
  (`runs/s10_signoff.rst`).

## Targets

The table gives each target of the specification against release 1.3
(release run s11, equal to the record run s10, with its own checks) and
release 1.4 (release run s14, equal to the record run s12, with its own
checks on the changed layout). Sign-off figures are the `signoff`
command's, the others come from the project's own checks. Paths and
power that touch the macros rest on their typical-only views and are
estimates.

| Target | Specification | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | +63.4 ps | +60.0 ps; +62.4 ps through the new logic |
| Channel clock, setup at SS | 2.5 ns, WNS >= 0 | passes in both modes | passes in both modes |
| Hold at SS and FF | >= 0 | +2.6 ps (FF, `cmd_data[93]`) | +1.5 ps (FF, the same path); +32.4 ps through the new logic |
| Standard-cell power, sign-off workload, TT | goal: at most 7.951 mW | 7.748 mW | 7.754 mW, margin 0.197 mW |
| Idle power | standard cells at most 15% of full load | 12.9% (1.330 of 10.285 mW) | 13.0% (1.337 of 10.291 mW) |
| Throughput | 1,000 page operations per 1,000 core cycles | 1,000 | 1,000 |
| Fill to first queued descriptor | at most 9 core cycles | 6 | 6 |
| Outline | 1.3:1 at 52% starting utilization, fixed at RTL freeze | die 220.752 x 171.180 um; 50.80% at the floorplan | the same layout |
| Base layers | unchanged from release 1.3 (this release) | -- | 0 cells added, removed, resized or moved, fill kept; 48 nets routed again |
| Cells | about 48,000 (ceiling 96,000) | 79,024 synthesized, 23,535 registers | release 1.3's cells; the patched RTL synthesizes to 78,856 with 23,536 registers for the equivalence proof |
| Spare cells | clusters within 36 um of every register | 31 clusters, 806 cells, none used | 17 used (clusters 14 and 19), 634 gates and flops free, every register within 33.9 um of a cluster; the reset synchronizers' nearest cluster has 6 kinds used up |
| SLVT share | at most 25% of instances | 3.21% | 3.21% |
| Routing | signals M1 to M7, no violation | no router or DRC violation | no router or DRC violation |
| Skew, core_clk and chan_clk | 80 ps | 46.2 ps and 16.8 ps | 46.2 ps and 16.8 ps |
| Insertion delay, core_clk and chan_clk | 350 ps | 310.3 ps and 232.3 ps | 310.3 ps and 232.4 ps |
| Static IR drop | within 2% per rail | 0.41% | 0.41% |
| RC table | median per-net wire capacitance error within 8% | **open**: 11.43% and 11.47% | **open**: 11.44% at global route, 11.47% on routed lengths |
| Margin table | placement and post-CTS predictions within 30 ps of routed WNS | +10.5 ps and +15.6 ps | +16.4 ps and +21.5 ps, from release 1.3's stage databases against the changed layout |
| Coverage | 90% of lines and branches | 99.9% lines, 98.3% branches | 99.9% lines, 98.3% branches |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (19 and 27 survive; `make gate-enable` kills both) |
| Scan | every chain shifts | 16 chains, 23,527 flops | 16 chains, 23,528 flops; the used spare flop in chain 5 |
| Reset | no control output unknown after reset | no unknown sample in 1,541 | no unknown sample in 1,541 |
| Shadow and gate enable tests | re-gated units give release 1.1's outputs; gates open exactly on their terms | 169 of 169 and 181 of 181 | 170 of 170 (window engine compared with the change on both sides) and 181 of 181 |

## Releases and how to rebuild them

Each release is rebuilt from its own commit, on an empty build folder:

| Release | Commit | Rebuild | What it builds and signs off |
|---|---|---|---|
| 1.0 | 6afdd6e | `git checkout 6afdd6e && make signoff` | the 1.0 database (run s5) |
| 1.1 | 94bf265 | `git checkout 94bf265 && make signoff` | the 1.0 database, then release 1.1 as an ECO on it from `eco/eco1` (run s6) |
| 1.2 | afe51c8 | `git checkout afe51c8 && make signoff` | the 1.2 database from the full flow (run s9) |
| 1.3 | ea5b646 | `git checkout ea5b646 && make signoff` | the 1.3 database from the full flow, spare cells included (run s11) |
| 1.4 | 512c766 | `git checkout 512c766 && make signoff` | the 1.3 database, then release 1.4 as a metal-only change on it from `eco/eco2` (run s14) |

At the release 1.4 commit, `make signoff-base` signs off release 1.3's
own layout. The hand-off views (`make handoff`) are those of the
changed layout, in `build/RUN/eco2/handoff`.

## What is closed and what is open

Closed:

- The specification (`doc/`) with release 1.4's change, the RTL of
  release 1.3 with the ten macros behind wrappers, the reference model
  and the self-checking testbench, and release 1.4's RTL, model and
  testbench as patches in `eco/eco2`.
- Synthesis, the designed floorplan with macro and pin placement, power
  grid to M9, clock trunks with gate cells by level, spare cell clusters,
  clock trees, scan swap and stitching, placement, repair at the slow
  and fast corners, routing, fill, the ECO stage on the routed database,
  the metal-only change on the spares, GDS, final DEF and netlist, and
  the hand-off views of the changed layout (GDS, LEF, slow and fast
  Liberty, netlist, SPEF, and each mode's SDC as signed off).
- The whole sign-off run of release 1.4, both modes and every corner,
  with the frozen base layers and the power goal: SIGNOFF PASS
  (29 checks) in the record run s12, which wrote its rows of
  `runs/signoff.csv`, and in the release run s14 (30 checks with the
  lock), which matched it.
- The own checks on the changed layout: scan shift, four-state reset,
  Vt share, utilization, skew and insertion delay, idle power, the
  margin table, the shadow test, the gate enable test and the spare
  report.

Open:

- The RC table: release 1.0's table reads 11.44% at global route and
  11.47% on the routed lengths of run s12 against 8%. The floor of any
  per-layer table on these nets is 11.27%, and the best of three fits,
  10.38%, needs a capacitance per via cut that the flow's RC commands
  cannot hold. The miss stands in `signoff/pending`, so the block is not
  signed off as a whole.
- Mutants 19 and 27 survive the testbench, which cannot see them since
  neither changes a value at the ports. `make gate-enable` kills both
  with the mutation applied (pending rows with reasons).
- Hold at the fast corner is +1.5 ps (release 1.3: +2.6 ps), on the
  same input port path into the command ingress, which the change did
  not touch.
- A select 3 packet's bit pattern sent as a cache read to channel 0,
  die 0 or as a reserved kind has no directed bench case; the decode
  takes the kind, and the equivalence checks of the layout cover it
  (design review, row C8).
- The mixed-kinds rate check of the `config` run reads 999 per 1,000
  cycles at some seeds other than the sign-off's, with release 1.3's
  bench too (verification plan, section 13).
- Before the clock tree, the gates' lead also reaches the registers
  behind each gate, so synthesis and placement time paths between gated
  and ungated registers 40 to 90 ps off; its effect on the layout was not
  measured (`runs/s10_signoff.rst`).
- The cell count is 79,024 synthesized, 65% over the planned 48,000
  and under the ceiling of 96,000 (specification, section 8.1).

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and KLayout, Verilator,
Python 3 with NumPy, git (the shadow test reads release 1.1's units from
its commit), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants
on release 1.3 and on release 1.4's patched copy, the flow through
global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist, the
early sign-off of the placed DEF and the floorplan and scan check.
Through `.ci/run`, from a fresh clone of the release commit 512c766 with
an empty home folder, it passed in 16 minutes 58 seconds, beside the
release run.

`make signoff` rebuilds every stage of release 1.3 from a clean checkout
to its final database, the ECO stage included (its report is
`build/RUN/eco.rpt`), then release 1.4 on it (`make eco-src`, `eco-synth`,
`eco-taps`, `eco-layout`, `eco-final`, `eco-handoff`; the table of spares
used is `build/RUN/eco2/spares_used.txt`), runs the whole sign-off of
`signoff/smolyan_mps-eco2.toml` and then the project's own checks on the
changed layout (`make eco-own-checks`: scan shift, four-state reset, Vt
share, utilization, skew and insertion delay, idle power, RC table,
margin table, the shadow test, the gate enable test and the spare
report). `make signoff-base` does the same for release 1.3's own layout
(`make own-checks`). `make power-breakdown` splits power by
group and unit after the idle check (`SIGNOFF_POWER=` adds a sign-off
run's power table). The change's targets take its patches from `eco/$ECO` (default `eco2`).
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
| `tb/` | reference model and self-checking testbench of release 1.3 |
| `tests/` | queue-depth simulation target, the four-state reset bench, the shadow test of the re-gated units and the gate enable test |
| `doc/` | specification with the power plan, interface, microarchitecture, integration notes with the hand-off views, implementation flow, design review, verification plan |
| `flow/` | technology set-up, cell lists, RC table, margin table, constraints, stage settings and layout scripts |
| `scripts/` | the project's own checks, the spare report, the power breakdown and gate activity count, the unit count, the floorplan picture, the ECO's cone comparison and frozen table, and the metal-only change's taps |
| `eco/` | changes after a release as patches; `eco/eco2` is release 1.4 with its spare mapping |
| `signoff/` | the sign-off configurations of release 1.4 and of release 1.3's layout, their shared settings, the locked limits and the open items |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
