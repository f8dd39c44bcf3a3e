# Smolyan-MPS

Smolyan-MPS (`smolyan_mps`) is the multi-plane and cache-operation command
splitter of an SSD controller. It takes page operations for eight NAND
channels on one 128-bit command port, merges operations to one die into
multi-plane and cache-chain batches, sends each batch to its channel as
one sub-op descriptor per slot on a 400 MHz channel clock, and returns
one completion per parent command. It is one flat block on ASAP7 at an
800 MHz core clock, with ten kit SRAM macros.

<img src="runs/floorplan.png" width="480" alt="Floorplan of runs s4 and s5">

Floorplan of run s5 (the same final DEF as run s4), drawn by `make
layout-image`: standard cells shaded by unit, the ten macros by instance name with
their pin edges in yellow, the port pins by edge, the two clock trunks
from the west edge with their buffers, and the M8 and M9 power straps.
Signal routing is not drawn.

**Release 1.0 is commit 6afdd6e.** `make signoff` from a clean checkout
of that commit, on an empty build folder and without `--record` (run
s5, `runs/s5_release.rst`), ended with **SIGNOFF PASS**: 29 checks
passed in both modes at every corner, and the record check found every
figure equal to `runs/signoff.csv`. The ECO stage found nothing to
repair and changed nothing. Seven of the eight own checks pass; the
RC table check fails (below).

The block is **not signed off as a whole**, because the RC table misses
its 8% target: the median per-net wire-capacitance error is 11.89% for
the global-route estimate and 11.75% for the table on the routed
lengths. Three fits have missed it, and the floor of a per-layer table
on this block's nets is 11.67%, so the miss stands in `signoff/pending`
with its best figure and cause. The hand-off views, the flow and the
margin table are released from run s5 as they are. Every other figure
below is shown by run s5.

## Targets

The table gives each target of the specification against the measured
figure, with the run that gave it. Run s5 is `make signoff` from a clean
checkout of the release commit 6afdd6e; its layout is identical to that
of runs s4 and r7.
Sign-off figures are the `signoff` command's, the others come from the
project's own checks in the same run. Paths and power that touch the
macros rest on their typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | +52.6 ps worst setup slack over both modes and all corners | s5 |
| Channel clock, setup at SS | 2.5 ns, WNS >= 0 | passes in both modes (inside the worst figure above) | s5 |
| Hold at SS and FF | >= 0 | +3.6 ps worst hold slack at SS, TT and FF | s5 |
| Throughput | 1,000 page operations per 1,000 core cycles | 1,000 (mixed, one half, one channel out of credit) | s5 |
| Fill to first queued descriptor | at most 9 core cycles | 6 | s5 |
| Outline | 1.3:1 at 52% starting utilization, fixed at RTL freeze | die 220.752 x 171.180 um (37,788 um2), core 216.432 x 166.860 um; 51.7% at the floorplan | s5 |
| Cells | about 48,000 (ceiling 96,000) | 84,769 synthesized (the sign-off count), 23,532 of them registers | s5 |
| SLVT share | at most 25% of instances | 3.0% | s5 |
| Routing | signals M1 to M7, no violation | M2 to M7, no router or DRC violation | s5 |
| Skew, core_clk and chan_clk | 80 ps | 35.6 ps and 19.2 ps on the routed trees | s5 |
| Insertion delay, core_clk and chan_clk | 350 ps | 278.5 ps and 258.7 ps on the routed trees | s5 |
| Static IR drop | within 2% per rail | 0.43% on VDD, 0.41% on VSS, 1.2 mW per SRAM | s5 |
| Idle power | standard cells at most 15% of full load | 13.7% (1.75 against 12.71 mW, typical corner) | s5 |
| RC table | median per-net wire capacitance error within 8% | **open**: 11.89% for the global-route estimate, 11.75% for the table on routed lengths (kit table 14.34%) | s5 |
| Margin table | placement and post-CTS predictions within 30 ps of routed WNS | 23.2 ps and 7.8 ps, with the table of run r6 | s5 |
| Coverage | 90% of lines and branches | 99.9% lines, 98.5% branches | s5 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (two more equivalent), 20 of 20 | s5 |
| Scan | every chain shifts | 16 chains of 1,344 to 1,489 flops | s5 |
| Reset | no control output unknown after reset | no unknown sample of 18 control outputs in 1,541 samples | s5 |

## RTL freeze

The RTL is frozen at commit b4fa09d, with `QUEUE_DEPTH` of 4 and the
outline above, which `flow/config.mk` fixes and the locked limits bound
(`die_area_um2`). From here an RTL change needs a reason from a report,
a review or a failing test, recorded in its commit. The specification
(`doc/specification.rst`, sections 8.1 and 12) gives the same.

## What is closed and what is open

Closed:

- The specification (`doc/`), the full RTL with the ten macros behind
  wrappers, the reference model and the self-checking testbench.
- Synthesis, the designed floorplan with macro and pin placement, power
  grid to M9, clock trunks and trees, scan swap and stitching, placement,
  repair at the slow and fast corners, routing, fill, the ECO stage on
  the routed database, GDS, final DEF and netlist, and the hand-off
  views (`make handoff`: GDS, LEF, slow and fast Liberty, netlist, SPEF,
  and each mode's SDC as signed off). The flow, and what a next block
  takes from it, is described in `doc/flow.rst`; the hand-off views are
  listed in `doc/integration.rst`, section 9.
- The whole sign-off run, both modes and every corner: SIGNOFF PASS in
  run s5, with every figure equal to `runs/signoff.csv` of run s4.
- The own checks of scan shift, four-state reset, Vt share, utilization,
  skew and insertion delay, idle power and the margin table.
- RTL freeze, with the outline fixed.

Open:

- The RC table: in runs s4 and s5 the median per-net wire-capacitance error is
  11.89% for the global-route estimate and 11.75% for the table on the
  routed lengths, against 8%. Three fits missed, the best at 10.55% (per
  layer with a capacitance per via cut, which the flow's RC commands
  cannot hold), and the floor of any per-layer table on these nets is
  11.67%. Half the nets are under 2 um and carry most of the error
  (`runs/s4_rc_check.rst`). The miss stands in `signoff/pending`.
- The margin table is measured on run r6 and judged on runs s4 and s5,
  whose layout differs from r6 only by the macro clock gates. It has not yet
  been tried on another block.
- The cell count is 84,769, 77% over the planned 48,000 and under the
  ceiling of 96,000. The specification, section 8.1, gives cells and
  registers per unit and why the design is larger.
- One of the 30 mutants survives without being equivalent: it changes
  only the status of a slot beyond a batch's size, which the interface
  specification leaves open (`doc/verification.rst`, section 6). Two
  more are equivalent.
- The sign-off command's timing checks take about an hour (64 minutes
  in run s5), so the configuration triples its time-outs.

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and KLayout, Verilator,
Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off checks lock, design, bench, coverage and mutants,
the flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist, the
early sign-off of the placed DEF and the floorplan and scan check.

`make signoff` rebuilds every stage from a clean checkout to GDS, the
ECO stage included (its report is `build/RUN/eco.rpt`), builds the
hand-off views, runs the whole sign-off and then the project's own
checks (`make own-checks`: scan shift, four-state reset, Vt share,
utilization, skew and insertion delay, idle power, RC table and margin
table). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make
handoff` builds the hand-off views (GDS, LEF, slow and fast Liberty,
netlist, SPEF, SDC), `make rc-table` and `make margin-table` write the
RC and margin tables from a run, `make layout-image` draws its
floorplan picture and `make unit-cells` counts cells and registers per
unit. `RUN=name` gives a run its own folder under `build/`, and
`NUM_CORES` (default 8) sets the thread count; runs repeat exactly at a
fixed count.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, and the macro simulation models |
| `tb/` | reference model and self-checking testbench |
| `tests/` | queue-depth simulation target and the four-state reset bench |
| `doc/` | specification, interface, microarchitecture, integration notes with the hand-off views, implementation flow, design review, verification plan |
| `flow/` | technology set-up, cell lists, RC table, margin table, constraints, stage settings and layout scripts |
| `scripts/` | the project's own checks, the unit count and the floorplan picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
