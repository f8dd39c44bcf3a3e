# Smolyan-MPS

Smolyan-MPS (`smolyan_mps`) is the multi-plane and cache-operation command
splitter of an SSD controller. It takes page operations for eight NAND
channels on one 128-bit command port, merges operations to one die into
multi-plane and cache-chain batches, sends each batch to its channel as
one sub-op descriptor per slot on a 400 MHz channel clock, and returns
one completion per parent command. It is one flat block on ASAP7 at an
800 MHz core clock, with ten kit SRAM macros.

<img src="runs/floorplan.png" width="480" alt="Floorplan of runs s4 and s5">

Floorplan of release 1.0, run s5 (the same final DEF as runs s4 and s6),
drawn by `make layout-image`: standard cells shaded by unit, the ten
macros by instance name with their pin edges in yellow, the port pins by
edge, the two clock trunks from the west edge with their buffers, and
the M8 and M9 power straps. Signal routing is not drawn. Release 1.1
adds 555 cells to this layout for the command ingress and completion
egress logic, removes 147 and moves none.

**The main line is being taken to release 1.2**, a power recovery at the
same function, clocks, outline and pins. Release 1.1's change is now
folded into `rtl/` and `tb/`, and its testbench is the locked one. The
figures below are still those of release 1.1 (run s6) until release
1.2's run replaces them; section "Rebuilding a release" says how each
release is rebuilt from its commit.

**Release 1.1 is commit 94bf265.** `make signoff` from a clean checkout
of that commit, on an empty build folder, with an empty home folder and
without `--record` (run s6, `runs/s6_release.rst`), ended with **SIGNOFF
PASS** for both of the block's sign-off configurations: `smolyan_mps`,
the release 1.0 database that the same run rebuilt byte for byte, and
`smolyan_mps-eco1`, release 1.1. The first passed 29 checks and the
second 30, its frozen check included, in both modes at every corner, and
the record check found every figure equal to
`runs/signoff.csv` (the base rows of run s4, the ECO's rows of run e2).
Seven of the eight own checks pass on release 1.0; the six that judge a
layout also pass on release 1.1.

Release 1.0 is commit 6afdd6e (run s5).

The block is **not signed off as a whole**, because the RC table misses
its 8% target: the median per-net wire-capacitance error is 11.89% for
the global-route estimate and 11.75% for the table on the routed
lengths. Three fits have missed it, and the floor of a per-layer table
on this block's nets is 11.67%, so the miss stands in `signoff/pending`
with its best figure and cause. Release 1.1 changes no RC or margin
table: they are the flow's, and were not fitted again on the ECO.

## Release 1.1

Release 1.1 defines the page operation with a parent operation count of
0. Release 1.0 batched it like any other; its parent counter then never
completed, and a later legal parent on the same tag inherited the entry.
Release 1.1 drops it at ingress, before the window engine, so that it
takes no batch, slot, credit, identifier or map entry, and answers it
with an error word on the completion port: bit 51 marks a zero-count
page operation, and the word carries its opcode, die and parent tag.
Block counter 3 counts it. Nothing else at the ports changes (interface
specification, sections 3.2, 3.4 and 5.3; specification, section 2.3).

The change is made as an ECO on the released database, as the
specification prescribes for a change after release:

- `eco/eco1/` holds the change as patches of the RTL, the model and
  testbench, and the design file; make applies them to a copy under
  `build/`. The RTL, scripts and testbench of 1.0 stay as they are, and
  `make` still rebuilds the 1.0 database.
- The ECO stage synthesizes the patched copy, finds the 59 changed
  endpoints by a SAT-swept miter, copies their cones into the released
  database (545 cells and 3 new scan flops, stitched into chain 3),
  removes the 147 cells that then drive nothing, places the new cells
  beside their logic with the released cells locked, routes the touched
  nets again, repairs the changed paths at both corners and puts the
  fill back (`doc/flow.rst`, section 2.11; report in `runs/e2_eco1.rst`).
- `signoff/smolyan_mps-eco1.toml` signs it off with the block's locked
  limits, the patched design and netlist, a `[frozen]` table (start: the
  1.0 final DEF; ports, pins, pin order, outline, placement and clock
  tree kept; the exceptions are the new registers and the removed cells)
  and its own goals on cells added, removed and moved and nets routed
  again, set from the size of the cones before the ECO ran.
- The testbench run `zero_count` sends zero-count operations amid
  traffic, on tags that legal parents then reuse. It fails on the 1.0
  RTL with 17 errors and passes on 1.1 (`doc/verification.rst`,
  section 10).

Alongside, the interface specification (section 5.2) now states what a
query of a slot beyond its batch's size reads, as the 1.0 RTL already
behaves: the block writes the status entries in slot pairs, so the slot
that shares its pair with the batch's last slot reads 0 once that slot's
completion is written, and not the status of an earlier batch with the
same identifier. The testbench run `beyond_size` checks it, and catches
a mutant that survived in release 1.0.

## Targets

The table gives each target of the specification against the measured
figures of release 1.0 and release 1.1, both from run s6, the release
run of 1.1 (`make signoff` from a clean checkout of 94bf265). Its 1.0
layout is identical to that of runs s4 and s5, and its 1.1 layout to
that of run e2. Sign-off figures are the `signoff` command's, the others
come from the project's own checks in the same run. Paths and power that
touch the macros rest on their typical-only views and are estimates.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, WNS >= 0 | +52.6 ps worst setup slack over both modes and all corners | +27.2 ps |
| Channel clock, setup at SS | 2.5 ns, WNS >= 0 | passes in both modes (inside the worst figure above) | passes in both modes |
| Hold at SS and FF | >= 0 | +3.6 ps worst hold slack at SS, TT and FF | +3.1 ps |
| Throughput | 1,000 page operations per 1,000 core cycles | 1,000 (mixed, one half, one channel out of credit) | 1,000 |
| Fill to first queued descriptor | at most 9 core cycles | 6 | 6 |
| Outline | 1.3:1 at 52% starting utilization, fixed at RTL freeze | die 220.752 x 171.180 um (37,788 um2), core 216.432 x 166.860 um; 51.7% at the floorplan | the same outline and floorplan; 55.7% after the ECO |
| Cells | about 48,000 (ceiling 96,000) | 84,769 synthesized (the sign-off count), 23,532 of them registers | 84,787, 23,535 of them registers |
| SLVT share | at most 25% of instances | 3.0% | 3.1% |
| Routing | signals M1 to M7, no violation | M2 to M7, no router or DRC violation | no router or DRC violation |
| Skew, core_clk and chan_clk | 80 ps | 35.6 ps and 19.2 ps on the routed trees | 35.7 ps and 19.3 ps |
| Insertion delay, core_clk and chan_clk | 350 ps | 278.5 ps and 258.7 ps on the routed trees | 279.4 ps and 259.1 ps |
| Static IR drop | within 2% per rail | 0.43% on VDD, 0.41% on VSS, 1.2 mW per SRAM | 0.52% on VDD, 0.41% on VSS |
| Idle power | standard cells at most 15% of full load | 13.7% (1.75 against 12.71 mW, typical corner) | 13.8% (1.76 against 12.73 mW) |
| RC table | median per-net wire capacitance error within 8% | **open**: 11.89% for the global-route estimate, 11.75% for the table on routed lengths (kit table 14.34%) | the same table, not fitted again |
| Margin table | placement and post-CTS predictions within 30 ps of routed WNS | 23.2 ps and 7.8 ps, with the table of run r6 | the same table, not judged again (the ECO has no placement or tree stage) |
| Coverage | 90% of lines and branches | 99.9% lines, 98.7% branches (98.5% in run s5, before the run `beyond_size`) | 99.9% lines, 98.7% branches |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (the other two equivalent; 27 in run s5, before `beyond_size`), 20 of 20 | 28 of 30 (the other two equivalent), 20 of 20 |
| Scan | every chain shifts | 16 chains of 1,344 to 1,489 flops | 16 chains of 1,344 to 1,491 flops |
| Reset | no control output unknown after reset | no unknown sample of 18 control outputs in 1,541 samples | the same |
| ECO size | the ECO's own goals | -- | 555 cells added (at most 684), 147 removed (760), 0 moved (0), 1,277 nets routed again (1,629) |

## RTL freeze

The RTL is frozen at commit b4fa09d, with `QUEUE_DEPTH` of 4 and the
outline above, which `flow/config.mk` fixes and the locked limits bound
(`die_area_um2`). From here an RTL change needs a reason from a report,
a review or a failing test, recorded in its commit. The specification
(`doc/specification.rst`, sections 8.1 and 12) gives the same.
Release 1.1 leaves `rtl/` and `tb/` as they are: its change is the set of
patches in `eco/eco1/`, applied to a copy.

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
- The functional ECO of release 1.1 on the released database (`eco/`,
  the ECO stages of `doc/flow.rst`, section 2.11), with the views of its
  database (`make handoff` writes both releases' views).
- The whole sign-off run of both configurations, both modes and every
  corner: SIGNOFF PASS for `smolyan_mps` and `smolyan_mps-eco1` in run
  s6, with every figure equal to `runs/signoff.csv` (runs s4 and e2),
  the ECO's frozen check and its goals included.
- The own checks of scan shift, four-state reset, Vt share, utilization,
  skew and insertion delay, idle power and the margin table on release
  1.0, and the six that judge a layout on release 1.1.
- RTL freeze, with the outline fixed.

Open:

- The RC table: in runs s4, s5 and s6 the median per-net wire-capacitance
  error is 11.89% for the global-route estimate and 11.75% for the table
  on the routed lengths, against 8%. Three fits missed, the best at
  10.55% (per layer with a capacitance per via cut, which the flow's RC
  commands cannot hold), and the floor of any per-layer table on these
  nets is 11.67%. Half the nets are under 2 um and carry most of the
  error (`runs/s4_rc_check.rst`). The miss stands in `signoff/pending`.
  Release 1.1 uses the same table, which was not fitted again, so the
  block is not signed off as a whole in either release.
- The margin table is measured on run r6 and judged on runs s4 to s6,
  whose layout differs from r6 only by the macro clock gates. It has not
  yet been tried on another block, nor judged on the ECO, which has no
  placement or clock tree stage of its own.
- The cell count is 84,769 (84,787 in release 1.1), 77% over the planned
  48,000 and under the ceiling of 96,000. The specification, section
  8.1, gives cells and registers per unit and why the design is larger.
- Two of the 30 mutants survive; both are equivalent, with the reasons
  in `doc/verification.rst`, section 6. The third survivor of release
  1.0 is now caught by the run `beyond_size`.
- In release 1.1 the worst hold path moved to `cmd_data[12]`, one of the
  ports whose new logic the ECO feeds through a buffer of its own; why
  that released path lost slack (+3.1 ps against +3.6 ps) was not traced.
- The sign-off command's timing checks take about an hour (56 minutes for release 1.0
  and 61 for release 1.1 in run s6),
  so the configuration triples its time-outs.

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
Through `.ci/run`, from a fresh clone of the release commit 94bf265 with
an empty home folder, it passed in 14 minutes 24 seconds (that commit
also checked the ECO configuration; 18 minutes 44 seconds on commit
e034c1b).

`make signoff` rebuilds every stage from a clean checkout to GDS, the
ECO stage included (its report is `build/RUN/eco.rpt`), builds the
hand-off views, runs the whole sign-off and then the project's own
checks (`make own-checks`: scan shift, four-state reset, Vt share,
utilization, skew and insertion delay, idle power, RC table and margin
table). The functional ECO targets (`make ECO=NAME eco-final`,
`eco-signoff`, `eco-own-checks`, `eco-frozen`) take a change's patches
from `eco/NAME`; none is open. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make
handoff` builds the hand-off views (GDS, LEF, slow and fast Liberty,
netlist, SPEF, SDC), `make rc-table` and `make margin-table` write the
RC and margin tables from a run, `make layout-image` draws its
floorplan picture and `make unit-cells` counts cells and registers per
unit. `RUN=name` gives a run its own folder under `build/`, and
`NUM_CORES` (default 8) sets the thread count; runs repeat exactly at a
fixed count.

## Rebuilding a release

Each release is rebuilt from its own commit, on an empty build folder:

| Release | Commit | Rebuild | What it builds and signs off |
|---|---|---|---|
| 1.0 | 6afdd6e | `git checkout 6afdd6e && make signoff` | the 1.0 database (run s5) |
| 1.1 | 94bf265 | `git checkout 94bf265 && make signoff` | the 1.0 database, then release 1.1 as an ECO on it from `eco/eco1` (run s6) |

From release 1.2 the change of 1.1 is part of `rtl/` and `tb/`, and
`eco/eco1`, its sign-off configuration and its rows of `runs/signoff.csv`
have left the main line; the commit 94bf265 holds them.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | RTL, one module per file, and the macro simulation models |
| `tb/` | reference model and self-checking testbench |
| `tests/` | queue-depth simulation target and the four-state reset bench |
| `doc/` | specification, interface, microarchitecture, integration notes with the hand-off views, implementation flow, design review, verification plan |
| `flow/` | technology set-up, cell lists, RC table, margin table, constraints, stage settings and layout scripts |
| `scripts/` | the project's own checks, the unit count, the floorplan picture, and the ECO's cone comparison and frozen table |
| `eco/` | where a functional change after a release stands as patches; none is open (release 1.1 stood here until it was folded into `rtl/` and `tb/`) |
| `signoff/` | the block's sign-off configuration, its shared settings, the locked limits and the open items |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tools/` | tool-specific make include, synthesis script and equivalence job |
